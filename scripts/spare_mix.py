#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from netlist import unit_of

UNITS = ["u_cfg", "u_array", "u_stall", "u_in_link", "u_out_link"]
LANES = 8

# A lane register is control when its bus is at most 8 bits wide: the valid, first, last and capture
# flags, wr_en_q, the bank addresses, shift_q and shift_count_q, and the bank's BIST controls. Every data
# word of the lane (operands, products, terms, accumulators, results, write and BIST data) is 24 bits or wider.
CONTROL_WIDTH = 8

CLASSES = [
    ("inverter", re.compile(r"inv\d*$")),
    ("buffer", re.compile(r"buf\d*$|dlygate")),
    ("nand/nor", re.compile(r"n(and|or)\d+b?$")),
    ("and/or", re.compile(r"(and|or)\d+$")),
    # The and-or cell a21o is counted with the inverting ones.
    ("aoi/oai", re.compile(r"[ao]\d+(o|oi|ai)$")),
    ("xor/xnor", re.compile(r"xn?or\d+$")),
    ("mux", re.compile(r"mux\d+$")),
    ("flop", re.compile(r"s?df\w+$")),
    ("tie", re.compile(r"tie(hi|lo)$")),
    ("clock gate", re.compile(r"s?lgcp$")),
]
ORDER = [name for name, _ in CLASSES] + ["other"]

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def function_of(master):
    """Size-independent cell type: sg13g2_nand2b_2 gives nand2b."""
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def class_of(master):
    kind = function_of(master)
    for name, pattern in CLASSES:
        if pattern.match(kind):
            return name
    return "other"


def output_pins(liberty):
    outputs = defaultdict(set)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'\s*direction\s*:\s*"?output', line) and cell and pin:
            outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    cells = {}
    for master, name, body in CELL.findall(open(path).read()):
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def register_bus(name):
    """Bus and bit of a register instance such as g_lane[1].u_lane.rd_addr_q[0]$_DFFE_PP_."""
    base = name.split("$", 1)[0]
    match = re.match(r"(.*)\[(\d+)\]$", base)
    return (match.group(1), int(match.group(2))) if match else (base, 0)


def lane_control(cells, drivers, lane):
    prefix = f"g_lane[{lane}]."
    widths = defaultdict(int)
    for name, (master, _) in cells.items():
        if name.startswith(prefix) and class_of(master) == "flop":
            bus, bit = register_bus(name)
            widths[bus] = max(widths[bus], bit + 1)

    # CONTROL REGISTERS AND CLOCK GATES
    chosen = set()
    for name, (master, _) in cells.items():
        if not name.startswith(prefix):
            continue
        kind = class_of(master)
        if kind == "clock gate" or (kind == "flop" and widths[register_bus(name)[0]] <= CONTROL_WIDTH):
            chosen.add(name)

    # FAN-IN CONES
    # Walked from the data and gate-enable pins, stopping at registers, clock gates, macros and the
    # lane's own ports (a driver outside the lane).
    stack = []
    for name in chosen:
        master, pins = cells[name]
        stack += [net for pin, net in pins.items() if pin in ("D", "GATE")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or not driver.startswith(prefix) or driver in chosen:
            continue
        master, pins = cells[driver]
        if class_of(master) in ("flop", "clock gate"):
            continue
        chosen.add(driver)
        stack += [net for pin, net in pins.items() if pin not in OUTPUTS.get(master, ())]
    return chosen


def table(columns, counts, shares):
    widths = [max(10, len(column) + 1) for column in columns]
    lines = ["class".ljust(12) + "".join(column.rjust(width) for column, width in zip(columns, widths))]
    for kind in ORDER + ["total"]:
        row = kind.ljust(12)
        for column, width in zip(columns, widths):
            total = sum(counts[column].values())
            value = total if kind == "total" else counts[column][kind]
            text = f"{100.0 * value / max(total, 1):.1f}%" if shares else str(value)
            row += text.rjust(width)
        lines.append(row)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
parser.add_argument("-o", "--output")
args = parser.parse_args()

OUTPUTS = output_pins(args.liberty)
cells = read_netlist(args.netlist)
drivers = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS.get(master, ()):
            drivers[net] = name

# CONTROL UNITS
counts = defaultdict(Counter)
types = Counter()
for name, (master, _) in cells.items():
    unit = unit_of(name)
    if unit in UNITS:
        counts[unit][class_of(master)] += 1
        types[function_of(master)] += 1
missing = [unit for unit in UNITS if unit not in counts]
if missing:
    sys.exit(f"spare_mix: {args.netlist} has no cells of {' '.join(missing)}")

# LANE CONTROL
lane_cells = []
for lane in range(LANES):
    chosen = lane_control(cells, drivers, lane)
    if not chosen:
        sys.exit(f"spare_mix: {args.netlist} has no control registers in g_lane[{lane}]")
    lane_cells.append(len(chosen))
    for name in chosen:
        master = cells[name][0]
        counts["lanes"][class_of(master)] += 1
        types[function_of(master)] += 1

for column in UNITS + ["lanes"]:
    counts["all"].update(counts[column])

lines = [f"netlist {args.netlist}",
         f"lanes: control cells per lane {' '.join(map(str, lane_cells))} (registers of at most {CONTROL_WIDTH} bits and their cones)",
         ""]
lines += ["cells"] + table(UNITS + ["lanes", "all"], counts, False)
lines += ["", "shares"] + table(UNITS + ["lanes", "all"], counts, True)
lines += ["", "type        cells  share"]
total = sum(types.values())
for kind, count in sorted(types.items(), key=lambda item: (ORDER.index(class_of("sg13g2_" + item[0])), -item[1])):
    lines.append(f"{kind:<10}{count:7d}{100.0 * count / total:6.1f}%")

text = "\n".join(lines) + "\n"
print(text, end="")
if args.output:
    open(args.output, "w").write(text)
