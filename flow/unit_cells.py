#!/usr/bin/env python3
import argparse
import re

import netlist

parser = argparse.ArgumentParser(description="Standard cells and their area by unit of a synthesized netlist.")
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEF files")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

areas = netlist.liberty_areas(args.liberty)
macros = netlist.lef_sizes(args.lef)
cells = netlist.instances(args.netlist)
counts, totals = netlist.unit_totals(cells, areas, macros)
registers = {}
for master, name in cells:
    if re.match(r"sg13g2_s?dfrbp", master):
        unit = netlist.unit_of(name)
        registers[unit] = registers.get(unit, 0) + 1


def order(unit):
    match = re.match(r"g_lane\[(\d+)\]", unit)
    return (1, int(match.group(1)), unit) if match else (0 if unit != "top" else 2, 0, unit)


lines = [f"{'unit':<16}{'cells':>9}{'registers':>11}{'area um2':>13}"]
for unit in sorted(counts, key=order):
    lines.append(f"{unit:<16}{counts[unit]:>9}{registers.get(unit, 0):>11}{totals[unit]:>13.0f}")
macro_area = sum(w * h for master, _ in cells if master in macros for w, h in [macros[master]])
lines.append(f"{'all cells':<16}{sum(counts.values()):>9}{sum(registers.values()):>11}{sum(totals.values()):>13.0f}")
lines.append(f"{'macros':<16}{sum(1 for m, _ in cells if m in macros):>9}{'':>11}{macro_area:>13.0f}")
open(args.output, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
