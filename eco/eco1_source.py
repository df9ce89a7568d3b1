#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ("rtl", "tb", "model", "tests")

parser = argparse.ArgumentParser(description="Copies the sources, applies an ECO patch to the copy and writes its design.json.")
parser.add_argument("patch")
parser.add_argument("out", help="folder of the copy, relative to the repository; it is emptied first")
parser.add_argument("--self-contained", action="store_true",
                    help="name the files in design.json relative to the copy, for scripts that run inside it")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
out = os.path.relpath(os.path.abspath(args.out), root)


def case_digests():
    digests = {}
    for path in sorted(glob.glob(os.path.join(out, "tests", "cases", "*"))):
        with open(path, "rb") as handle:
            digests[os.path.basename(path)] = hashlib.sha256(handle.read()).hexdigest()
    return digests


# FRESH COPY
# The folder is emptied first, so it must hold no file of the repository.
tracked = subprocess.run(["git", "ls-files", "--", out], capture_output=True, text=True).stdout
if out in ("", ".") or tracked:
    sys.exit(f"{out} holds files of the repository, so it cannot take the copy")
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
for folder in FOLDERS:
    shutil.copytree(folder, os.path.join(out, folder), ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

# PATCH
# No fuzz and no backups, so that a patch that no longer fits the sources fails here.
with open(args.patch) as handle:
    result = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--forward", "--no-backup-if-mismatch", "-d", out],
                            stdin=handle)
rejects = glob.glob(os.path.join(out, "**", "*.rej"), recursive=True)
if result.returncode != 0 or rejects:
    sys.exit(f"{args.patch} does not apply to the sources (patch exit {result.returncode}, {len(rejects)} rejected files)")

# CASES AGAINST THEIR GENERATOR
# The patch carries the regenerated cases, which must be exactly what the patched generator writes.
patched = case_digests()
result = subprocess.run([sys.executable, os.path.join(out, "model", "gen_cases.py")], capture_output=True, text=True,
                        env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
if result.returncode != 0:
    print(result.stdout + result.stderr)
    sys.exit("the patched case generator failed")
generated = case_digests()
differ = sorted(name for name in set(patched) | set(generated) if patched.get(name) != generated.get(name))
if differ:
    sys.exit(f"the patch's cases differ from what its generator writes: {' '.join(differ)}")

# DESIGN FILE OF THE COPY
prefix = "" if args.self_contained else out + "/"


def moved(path):
    return prefix + path if path.split("/")[0] in FOLDERS else path


with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
if prefix:
    bench["defines"] = {"CASE_DIR": f'"{prefix}tests/cases/"'}
with open(os.path.join(out, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{out}: sources with {args.patch} applied, cases equal to their generator's")
