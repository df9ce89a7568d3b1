#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Runs one step of the flow when the content of its inputs has changed since its last good run.")
parser.add_argument("name")
parser.add_argument("--folder", required=True, help="the step's build folder, which holds its stamp and log")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--env", nargs="*", default=[], help="environment variables that the step reads")
parser.add_argument("--outputs", nargs="*", default=[])
if "--" not in sys.argv:
    sys.exit("stage: give the command after --")
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]

digest = hashlib.sha256()
digest.update("\0".join(command).encode())
for name in args.env:
    digest.update(f"\0{name}={os.environ.get(name, '')}".encode())
for path in args.inputs:
    if not os.path.isfile(path):
        sys.exit(f"{args.name}: input {path} is missing")
    digest.update(f"\0{path}\0".encode())
    with open(path, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())

os.makedirs(args.folder, exist_ok=True)
stamp = os.path.join(args.folder, "inputs.sha256")
if (os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest()
        and all(os.path.isfile(path) for path in args.outputs)):
    print(f"{args.name}: inputs unchanged, kept")
    sys.exit(0)

if os.path.isfile(stamp):
    os.remove(stamp)
log = os.path.join(args.folder, f"{args.name}.log")
print(f"{args.name}: running, log in {log}")
with open(log, "w") as handle:
    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
missing = [path for path in args.outputs if not os.path.isfile(path)]
if result.returncode != 0 or missing:
    tail = open(log).read().splitlines()[-20:]
    print("\n".join(tail))
    sys.exit(f"{args.name}: failed (exit {result.returncode}{', missing ' + ' '.join(missing) if missing else ''})")
with open(stamp, "w") as handle:
    handle.write(digest.hexdigest() + "\n")
print(f"{args.name}: done")
