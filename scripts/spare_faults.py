#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Writes two faulty copies of a placed DEF for the spare cell check: one "
                                 "with a cluster removed, one with a spare input taken off its tie.")
parser.add_argument("def_file")
parser.add_argument("--cluster", default="spare_r05_c03")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
text = open(args.def_file).read()

# CLUSTER REMOVED
removed = re.sub(rf"^\s*- {args.cluster}_\S+ sg13g2_\w+ .*?;\n", "", text, flags=re.M)
removed = re.sub(rf"^\s*- {args.cluster}_lo\d+ .*?;\n", "", removed, flags=re.M | re.S)
if args.cluster in removed or removed == text:
    sys.exit(f"spare_faults: cluster {args.cluster} not found or not removed whole")
open(os.path.join(args.out, "cluster_removed.def"), "w").write(removed)

# INPUT OPEN
pin = re.search(rf"\( ({args.cluster}_u\d+) (\w+) \)", text)
if not pin:
    sys.exit(f"spare_faults: no spare input of {args.cluster} on a tie net")
opened = text.replace(pin.group(0) + " ", "", 1)
open(os.path.join(args.out, "input_open.def"), "w").write(opened)
print(f"spare_faults: {args.cluster} removed; {pin.group(1)}/{pin.group(2)} left open")
