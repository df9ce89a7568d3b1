#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402  (the workload's window dumps)

SCOPE = "workload_vcd/bench/dut"
KINDS = ("clock_buffer", "clock_gate", "register_clock", "register_other", "logic", "macro", "leakage")
LABELS = {"clock_buffer": "clock-tree buffers", "clock_gate": "clock gates", "register_clock": "register clock pins",
          "register_other": "registers, rest", "logic": "combinational", "macro": "SRAM macros",
          "leakage": "leakage"}
UNANNOTATED_LIMIT = 0.01
SUM_TOLERANCE = 1e-4
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
FILL = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|fill|tap)", re.I)
SPARE = re.compile(r"^spare_r\d+_c\d+_")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def unit_of(name):
    """The unit of a named cell: the top-level instance, with a lane's bank and a wrapper's macro apart."""
    parts = name.split(".")
    if SPARE.match(name):
        return "spare cells"
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_lane["):
        return "lane bank" if len(parts) > 3 and parts[2] == "u_bank" else "lane"
    if parts[0] == "u_out_link" and len(parts) > 2 and parts[1].startswith("u_shadow_"):
        return "u_out_link shadow banks"
    if parts[0].startswith("u_hub_"):
        return "u_hub (BIST hubs)"
    if parts[0].startswith("u_join_"):
        return "u_join (BIST read joins)"
    return parts[0]


def register_group(name):
    """A register's name without its bit index and the synthesis suffix, and with the lane number taken out."""
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"^g_lane\[\d+\]", "g_lane[*]", base)


def analyse(args):
    """Runs the window analysis and the clock-alone analysis side by side and returns both logs' text."""
    period = json.load(open("design.json"))["clocks"][0]["period_ns"]
    runs = {}
    for mode, vcd in (("window", args.vcd), ("clock", "")):
        environment = dict(os.environ, POWER_NETLIST=args.netlist, POWER_SPEF=args.spef, POWER_PERIOD=str(period),
                           POWER_SCOPE=SCOPE, POWER_VCD=vcd)
        log = os.path.join(args.work, f"breakdown_{mode}.log")
        output = open(log, "w")
        runs[mode] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "scripts/power_breakdown.tcl"],
                                       stdout=output, stderr=subprocess.STDOUT, env=environment), log, output)
    texts = {}
    for mode, (process, log, output) in runs.items():
        status = process.wait()
        output.close()
        text = open(log, errors="replace").read()
        error = re.search(r"^Error.*", text, re.M)
        if status != 0 or error or "BREAKDOWN DONE" not in text:
            fail(f"{mode} analysis failed (exit {status}, log {log}): {error.group(0) if error else 'no end line'}")
        texts[mode] = text
    return texts, runs["window"][1]


def clock_lines(text, log):
    lines = {}
    for line in text.splitlines():
        if line.startswith("CLOCKPIN "):
            fields = line[9:].split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {log}: {line}")
            lines[fields[0]] = (float(fields[1]), float(fields[2]) + float(fields[3]))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Power of a routed netlist over the workload's busy window at the typical corner, by unit and by "
        "kind. A cell whose name holds no unit goes to the unit of the cells that it drives: a tree cell to the unit "
        "that holds most registers below it, a repair buffer to the unit of its first named load downstream.")
    parser.add_argument("netlist")
    parser.add_argument("--spef", required=True, help="sign-off's typical parasitics of the layout")
    parser.add_argument("--vcd", help="busy window dump of an earlier run; without it the workload runs on the netlist")
    parser.add_argument("--work", default="build/checks/power_breakdown")
    parser.add_argument("--sim", default=os.environ.get("NETLIST_SIM", "tools/netlist_sim.sh"))
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in (args.netlist, args.spef):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not args.vcd:
        args.vcd = idle_power.dump_windows(args)[0]
    if not os.path.isfile(args.vcd):
        fail(f"missing dump {args.vcd}")
    texts, log = analyse(args)
    text = texts["window"]

    # ANNOTATION AND THE REPORT'S OWN TOTAL
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    groups = {m.group(1): float(m.group(5)) for m in
              re.finditer(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)}
    if not annotated or not unannotated or "Total" not in groups:
        fail(f"no activity annotation or power report in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if int(unannotated.group(1)) > UNANNOTATED_LIMIT * pins:
        fail(f"{unannotated.group(1)} of {pins} pins have no activity from the dump")

    # LINES OF THE ANALYSIS
    power, tree, loads, clock_pin = {}, collections.defaultdict(list), {}, {}
    for line in text.splitlines():
        tag, _, rest = line.partition(" ")
        fields = rest.split("\t")
        if tag == "POWER":
            if len(fields) != 6:
                fail(f"unparsed line in {log}: {line}")
            power[fields[0]] = (fields[1], fields[2], *map(float, fields[3:]))
        elif tag == "TREE":
            tree[fields[0]].append(fields[1])
        elif tag == "LOADS":
            loads[fields[0]] = [load for load in fields[1:] if load]
    registers = [name for name, entry in power.items() if entry[1] == "register"]

    # CLOCK PIN POWER
    # The clock-alone power at the full rate, scaled by the clock pin's toggle density in the window.
    window_clock = clock_lines(text, log)
    full_clock = clock_lines(texts["clock"], log.replace("window", "clock"))
    for name in registers:
        if name not in window_clock or name not in full_clock or full_clock[name][0] <= 0:
            fail(f"no clock-pin figures for {name}")
        clock_pin[name] = full_clock[name][1] * window_clock[name][0] / full_clock[name][0]
    if not power or not registers or any(name not in clock_pin for name in registers):
        fail(f"instances or clock-pin lines missing in {log}")

    # UNITS
    unit = {name: unit_of(name) for name in power}

    def tree_unit(name, seen):
        counts = collections.Counter()
        for child in tree.get(name, ()):
            if child in seen:
                continue
            seen.add(child)
            if power.get(child, ("", ""))[1] in ("register", "macro"):
                counts[unit[child] or "top"] += 1
            else:
                counts.update(tree_unit(child, seen))
        return counts

    for name, entry in power.items():
        if unit[name] is None and entry[1] in ("clock_buffer", "clock_gate"):
            counts = tree_unit(name, set())
            unit[name] = f"clock tree: {counts.most_common(1)[0][0]}" if counts else "clock tree: none"

    def load_unit(name, depth, seen):
        for load in loads.get(name, ()):
            if unit.get(load) and not unit[load].startswith("clock tree"):
                return unit[load]
        if depth < 20:
            for load in loads.get(name, ()):
                if load not in seen and load in loads:
                    seen.add(load)
                    found = load_unit(load, depth + 1, seen)
                    if found:
                        return found
        return None

    for name in power:
        if unit[name] is None:
            if FILL.match(name):
                unit[name] = "fill, taps and antenna cells"
            else:
                unit[name] = load_unit(name, 0, {name}) or "top (ports)"

    # TABLES
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    groups_clock = collections.defaultdict(lambda: [0, 0.0, 0.0])
    count = collections.Counter()
    for name, (cell, kind, internal, switching, leakage) in power.items():
        u = unit[name].replace("clock tree: ", "")
        count[u] += 1
        if kind == "macro":
            table[u]["macro"] += internal + switching + leakage
            continue
        table[u]["leakage"] += leakage
        dynamic = internal + switching
        if kind == "register":
            table[u]["register_clock"] += clock_pin[name]
            table[u]["register_other"] += dynamic - clock_pin[name]
            group = groups_clock[(u, register_group(name))]
            group[0] += 1
            group[1] += clock_pin[name]
            group[2] += dynamic - clock_pin[name]
        elif kind in ("clock_buffer", "clock_gate"):
            table[u][kind] += dynamic
        else:
            table[u]["logic"] += dynamic
    total = sum(sum(row.values()) for row in table.values())
    if abs(total - groups["Total"]) > SUM_TOLERANCE * groups["Total"]:
        fail(f"the parts add up to {total:.6e} W, the report to {groups['Total']:.6e} W")

    print(f"netlist {args.netlist}\nparasitics {args.spef}\nactivity {args.vcd}")
    print(f"pins annotated {annotated.group(1)} of {pins}")
    header = f"{'unit (mW)':32}{'cells':>8}" + "".join(f"{k[:12]:>13}" for k in KINDS) + f"{'total':>11}"
    print(header)
    by_kind = collections.defaultdict(float)
    rows = sorted(table, key=lambda u: -sum(table[u].values()))
    for u in rows:
        print(f"{u:32}{count[u]:8d}" + "".join(f"{table[u][k] * 1e3:13.3f}" for k in KINDS)
              + f"{sum(table[u].values()) * 1e3:11.3f}")
        for k in KINDS:
            by_kind[k] += table[u][k]
    print(f"{'total':32}{sum(count.values()):8d}" + "".join(f"{by_kind[k] * 1e3:13.3f}" for k in KINDS)
          + f"{total * 1e3:11.3f}")
    print()
    print("by kind (mW)")
    for k in KINDS:
        print(f"  {LABELS[k]:26} {by_kind[k] * 1e3:9.3f}  {100 * by_kind[k] / total:5.1f}%")
    print()
    print("register groups by clock-pin power (first 40)")
    print(f"  {'unit':24} {'register':44} {'bits':>6} {'clock pin':>10} {'rest':>8}")
    for (u, group), (bits, clock, rest) in sorted(groups_clock.items(), key=lambda g: -g[1][1])[:40]:
        print(f"  {u:24} {group:44} {bits:6d} {clock * 1e3:10.3f} {rest * 1e3:8.3f}")

    figures = {"total_mw": total * 1e3, **{f"{k}_mw": v * 1e3 for k, v in by_kind.items()},
               "units": {u: {k: table[u][k] * 1e3 for k in KINDS} for u in rows},
               "cells": dict(count),
               "register_groups": {f"{u}|{g}": [b, c * 1e3, r * 1e3] for (u, g), (b, c, r) in groups_clock.items()}}
    for k in KINDS:
        print(f"FIGURE {k}_mw {by_kind[k] * 1e3:.3f}")
    print(f"FIGURE total_mw {total * 1e3:.3f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
