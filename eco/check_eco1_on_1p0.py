#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Runs the bench runs whose cases the ECO changed on the released RTL, "
                                 "where they must fail, and on the patched RTL, where they must pass.")
parser.add_argument("source", help="patched copy, as written by eco/eco1_source.py")
parser.add_argument("--work", required=True)
parser.add_argument("--sim", default=os.environ.get("NETLIST_SIM", "tools/netlist_sim.sh"))
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
source = os.path.abspath(args.source)
work = os.path.abspath(args.work)
simulator = os.path.abspath(args.sim)


def load_model(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_stream(path):
    beats = []
    for line in open(path):
        cfg, first, group, data = (int(field, 16) for field in line.split())
        beats.append((cfg, first, group, data))
    return beats


with open("design.json") as handle:
    released = json.load(handle)
with open(os.path.join(source, "design.json")) as handle:
    patched = json.load(handle)
model_1p0 = load_model("model_1p0", released["model"])
model_1p1 = load_model("model_1p1", patched["model"])

# RUNS WHOSE CASES CHANGED
runs = []
for plusargs in patched["bench"]["plusargs"]:
    match = re.search(r"\+test=(\w+)", plusargs)
    if not match:
        continue
    name = match.group(1)
    for suffix in (".meta", ".stream", ".expect"):
        ours = os.path.join(source, "tests", "cases", name + suffix)
        theirs = os.path.join("tests", "cases", name + suffix)
        if not os.path.isfile(ours) and not os.path.isfile(theirs):
            break
        if not os.path.isfile(ours) or not os.path.isfile(theirs) or open(ours, "rb").read() != open(theirs, "rb").read():
            runs.append((name, plusargs.split()))
            break
if not runs:
    sys.exit("FAIL eco1 on 1.0: the patch changes no case of a bench run, so there is nothing to run")

# The bench reads tests/cases/ from the folder that it runs in, which is the work folder here.
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)
os.symlink(os.path.join(source, "tests"), os.path.join(work, "tests"))
bench = [os.path.abspath(path) for path in patched["bench"]["files"]]
rtl = {
    "1.0": [os.path.abspath(path) for path in released["files"]],
    "1.1": [os.path.abspath(path) for path in patched["files"]],
}
period = f"+period_ns={patched['clocks'][0]['period_ns']}"

failed = False
for name, plusargs in runs:
    # GROUPS THAT THE TWO RULES GIVE DIFFERENT COEFFICIENTS
    beats = read_stream(os.path.join(source, "tests", "cases", name + ".stream"))
    groups_1p0, errors_1p0 = model_1p0.run_stream(beats)
    groups_1p1, errors_1p1 = model_1p1.run_stream(beats)
    if [number for number, _ in groups_1p0] != [number for number, _ in groups_1p1]:
        sys.exit(f"FAIL eco1 on 1.0: the models release other groups of {name}")
    differ = [f"{number:03x}" for (number, words), (_, other) in zip(groups_1p0, groups_1p1) if words != other]
    print(f"{name}: the models differ in groups {' '.join(differ) or 'none'}, cfg_err {errors_1p0} under 1.0 and "
          f"{errors_1p1} under 1.1")

    # RUNS ON BOTH
    logs = {}
    for release, files in rtl.items():
        log = os.path.join(work, f"{name}_{release}.log")
        command = [simulator, "malatya_vpc_tb", files[0], log] + files[1:] + bench + plusargs + [period]
        with open(log + ".cmd", "w") as handle:
            handle.write(f"cd {shlex.quote(work)} && {shlex.join(command)}\n")
        status = subprocess.run(command, cwd=work).returncode
        text = open(log).read() if os.path.isfile(log) else ""
        loaded = re.search(r"^INFO .* input beats, .* from tests/cases/", text, re.M) is not None
        verdict = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        logs[release] = (status, text, loaded, verdict[-1] if verdict else None)

    # VERDICT
    status, text, loaded, verdict = logs["1.1"]
    if not loaded or verdict != "PASS":
        print(f"  1.1: does not pass (simulator exit {status}, bench {verdict}, cases read {loaded}), "
              f"log {work}/{name}_1.1.log")
        failed = True
    else:
        print("  1.1: BENCH PASS")

    status, text, loaded, verdict = logs["1.0"]
    errors = re.findall(r"^ERROR .*", text, re.M)
    mismatches = re.findall(r"expected group (\w+) beat \d+ data \w+, got", text)
    counts = re.findall(r"cfg_err pulsed \d+ cycles, expected \d+", text)
    if not loaded or verdict is None:
        print(f"  1.0: the run did not complete (simulator exit {status}), log {work}/{name}_1.0.log")
        failed = True
    elif verdict == "PASS":
        print("  1.0: BENCH PASS, so the run does not tell the releases apart")
        failed = True
    elif not mismatches and not counts:
        print(f"  1.0: BENCH FAIL for another reason than the coefficients or cfg_err, log {work}/{name}_1.0.log")
        failed = True
    elif mismatches and (not differ or mismatches[0] != differ[0]):
        print(f"  1.0: first wrong group {mismatches[0]}, where the models first differ in "
              f"{differ[0] if differ else 'none'}")
        failed = True
    else:
        where = f"first wrong group {mismatches[0]}" if mismatches else counts[0]
        print(f"  1.0: BENCH FAIL, {where}, as the models predict")
    for line in errors[:3]:
        print(f"    {line}")

if failed:
    print(f"FAIL eco1 on 1.0: logs in {work}")
    sys.exit(1)
print(f"PASS eco1 on 1.0: {' '.join(name for name, _ in runs)} fail on the released RTL and pass on the patched copy")
