#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from fnmatch import fnmatch

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import netlist  # noqa: E402
import settings  # noqa: E402

ORIENTATIONS = {"R0": "N", "MX": "FS"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}
TOLERANCE = 0.005
PIN_SIDE_DEPTH = 20.0


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    design["scale"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["scale"]
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no rows")
    xs, ys, xe, ye = [], [], [], []
    site_height = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y = float(x) / scale, float(y) / scale
        xs.append(x)
        ys.append(y)
        xe.append(x + int(count_x) * float(step_x) / scale)
        site_height = site_height or 3.78
        ye.append(y + site_height)
    design["rows"] = (min(xs), min(ys), max(xe), max(ye))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[unescape(name)] = (master, status, float(x) / scale, float(y) / scale, orient)
        else:
            components[unescape(name)] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[unescape(name)] = (layer.group(1) if layer else None,
                                float(place.group(1)) / scale if place else None,
                                float(place.group(2)) / scale if place else None)
    design["pins"] = pins

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    layers = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        head = body.split("+", 1)
        terminals = re.findall(r"\( (\S+) (\S+) \)", head[0])
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in terminals]
        if len(head) > 1:
            layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", head[1]))
    design["nets"] = nets
    design["signal_layers"] = layers

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section.group(1))) if section else set()
    return design


def lef_directions(path):
    """Signal pins of each cell in a LEF file, with their directions."""
    directions = {}
    macro = pin = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            directions[macro] = {}
            continue
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if match and macro and pin:
            directions[macro][pin] = match.group(1)
        if re.match(r"\s*USE\s+(POWER|GROUND)", line) and macro and pin:
            directions[macro].pop(pin, None)
    return directions


def spare_cluster_of(name):
    match = re.match(r"(spare_r\d+_c\d+)_", name)
    return match.group(1) if match else None


class Report:
    def __init__(self):
        self.failures = 0
        self.names = set()

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        self.names.add(name)
        if not passed:
            self.failures += 1


def overlaps_halo(cell, macro, halo):
    return (cell[0] < macro[2] + halo - TOLERANCE and cell[2] > macro[0] - halo + TOLERANCE
            and cell[1] < macro[3] + halo - TOLERANCE and cell[3] > macro[1] - halo + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF files")
    parser.add_argument("--cell-lef", help="standard cell LEF, for cell sizes")
    parser.add_argument("--max-utilization", type=float, default=0.80)
    args = parser.parse_args()

    config = settings.read(args.settings)
    areas = netlist.liberty_areas(args.liberty)
    sizes = netlist.lef_sizes(args.lef)
    cell_sizes = netlist.lef_sizes([args.cell_lef]) if args.cell_lef else {}
    design = read_def(args.def_file)
    report = Report()
    components = design["components"]
    core = design["rows"]
    die = design["die"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # UTILIZATION
    synthesized = netlist.instances(args.netlist)
    start_cells = sum(areas[master] for master, _ in synthesized if master not in sizes)
    macro_area = sum(math.prod(sizes[master]) for master, _ in synthesized if master in sizes)
    start = (start_cells + macro_area) / core_area
    frozen_width, frozen_height = config["core_size"]
    report.check("outline", abs(core_width - frozen_width) < 0.005 and abs(core_height - frozen_height) < 0.005,
                 f"core {core_width:.2f} x {core_height:.2f} um (frozen {frozen_width:.2f} x {frozen_height:.2f} um)")
    target = config["core_utilization"]
    report.check("utilization", abs(start - target) <= 0.01,
                 f"starting {start:.3f} (target {target}), core {core_width:.2f} x {core_height:.2f} um")
    aspect = core_width / core_height
    report.check("aspect", abs(aspect - config["core_aspect"]) <= 0.05 * config["core_aspect"],
                 f"{aspect:.3f} (target {config['core_aspect']})")
    # Fillers of a routed layout take no part in the utilization.
    placed_area = sum(areas.get(master, 0.0) for master, *_ in components.values()
                      if master not in sizes and not master.startswith("sg13g2_fill_"))
    placed = (placed_area + macro_area) / core_area
    unplaced = [name for name, value in components.items() if value[1] == "UNPLACED"]
    report.check("placed", placed <= args.max_utilization and not unplaced,
                 f"utilization {placed:.3f} (at most {args.max_utilization}), {len(unplaced)} cells unplaced")

    # MACROS
    boxes = {}
    roles = {}
    for name, (master, status, x, y, orient) in components.items():
        if master in sizes:
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height)
            role = netlist.macro_role(master, name)
            if role is None:
                report.check("macros", False, f"{name} has no role in the rows")
            roles[role] = name
    rows = settings.macro_rows(config)
    wrong = []
    for number, (orientation, row_roles) in enumerate(rows, start=1):
        for role in row_roles:
            if role not in roles:
                continue
            name = roles[role]
            orient = components[name][4]
            if orient != ORIENTATIONS[orientation]:
                wrong.append(f"{name} is {orient}, row {number} wants {orientation}")
            if components[name][1] not in ("FIXED", "FIRM"):
                wrong.append(f"{name} is not fixed")
    report.check("orientation", not wrong, "; ".join(wrong) or f"{len(boxes)} macros, rows as set")

    order = []
    for number, (orientation, row_roles) in enumerate(rows, start=1):
        present = [roles[role] for role in row_roles if role in roles]
        if present:
            order.append((number, min(boxes[n][1] for n in present), max(boxes[n][3] for n in present), present))
    faults = []
    for (number, low, high, names), (_, next_low, next_high, _) in zip(order, order[1:]):
        if next_high > low + TOLERANCE:
            faults.append(f"row {number + 1} reaches above row {number}")
        for name, following in zip(names, names[1:]):
            if boxes[following][0] < boxes[name][2] - TOLERANCE:
                faults.append(f"{following} is not east of {name}")
    paired = {index for pair in settings.macro_pairs(config) for index in pair}
    if order:
        if abs(order[0][2] - core[3]) > 0.5:
            faults.append("row 1 is not at the north edge")
        if len(rows) - 1 not in paired and abs(order[-1][1] - core[1]) > 0.5:
            faults.append("the last row is not at the south edge")
    for name, box in boxes.items():
        if box[0] < core[0] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[1] < core[1] - TOLERANCE or box[3] > core[3] + TOLERANCE:
            faults.append(f"{name} leaves the core")
        if any(round(value * 1000) % 5 for value in box[:2]):
            faults.append(f"{name} is off the manufacturing grid")
    report.check("macro rows", not faults, "; ".join(faults[:5]) or "north to south, west to east, inside the core")

    # Every macro's pins face a logic band: the strip beyond its pin edge lies in the core and is free of
    # other macros. The pins are on the lower edge of the LEF view, so R0 faces south and MX north.
    facing = []
    for name, box in boxes.items():
        orient = components[name][4]
        if orient == "N":
            strip = (box[0], box[1] - PIN_SIDE_DEPTH, box[2], box[1])
        elif orient == "FS":
            strip = (box[0], box[3], box[2], box[3] + PIN_SIDE_DEPTH)
        else:
            facing.append(f"{name} is {orient}, not R0 or MX")
            continue
        if strip[1] < core[1] - TOLERANCE or strip[3] > core[3] + TOLERANCE:
            facing.append(f"{name} faces the core edge")
        blockers = [other for other, other_box in boxes.items() if other != name and overlaps_halo(strip, other_box, 0.0)]
        if blockers:
            facing.append(f"{name} faces {blockers[0]}")
    report.check("macro pins", not facing, "; ".join(facing[:4]) or f"every macro faces a logic band within {PIN_SIDE_DEPTH:.0f} um")

    # KEEP-OUTS
    halo = config["macro_halo"]
    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if master in sizes or x is None:
            continue
        width, height = cell_sizes.get(master, (0.0, 3.78))
        cell = (x, y, x + width, y + height)
        for macro, box in boxes.items():
            if overlaps_halo(cell, box, halo):
                intruders.append(f"{name} near {macro}")
    report.check("keep-outs", not intruders, "; ".join(intruders[:3]) or f"no cell within {halo} um of a macro")

    # PINS
    sides = {"west": config["pins_west"], "east": config["pins_east"], "south": config["pins_south"]}
    # South pins keep to the west part of the edge: west of a row at the south edge, else its west 45%.
    south_row = rows[-1][1] if len(rows) - 1 not in paired else []
    south_east = min((boxes[roles[r]][0] for r in south_row if r in roles), default=core[0] + 0.45 * core_width)
    misplaced = []
    for pin, (layer, x, y) in design["pins"].items():
        side = [name for name, patterns in sides.items() if any(fnmatch(pin, p) for p in patterns)]
        if len(side) != 1:
            misplaced.append(f"{pin} matches {len(side)} sides")
            continue
        if x is None:
            misplaced.append(f"{pin} is not placed")
            continue
        at = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
              "south": abs(y - die[1]) < 1.0 and x < south_east}[side[0]]
        if not at:
            misplaced.append(f"{pin} at ({x:.1f}, {y:.1f}) is not on the {side[0]}")
        if layer not in LAYERS[:5]:
            misplaced.append(f"{pin} is on {layer}")
    report.check("pin sides", not misplaced, "; ".join(misplaced[:4]) or f"{len(design['pins'])} pins on their edges")

    # SCAN CHAINS
    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            loads.setdefault((inst, pin), net)
    flops = {name for name, value in components.items() if value[0].startswith("sg13g2_sdfrbpq")}
    # The spare flops stay out of the chains: their clock and reset are tied until a fix uses them.
    plain = [name for name, value in components.items() if re.match(r"sg13g2_dfrbp", value[0]) and not spare_cluster_of(name)]

    def sinks(net, seen=()):
        """Pins that a net reaches through buffers, inverters and delay cells."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            if inst not in components:
                continue
            output_pin = next((out for prefix, out in PASS_THROUGH.items() if components[inst][0].startswith(prefix)), None)
            if output_pin is None:
                found.append((inst, pin))
            elif pin != output_pin:
                output = loads.get((inst, output_pin))
                if output and output not in seen:
                    found.extend(sinks(output, seen + (net,)))
        return found

    chained = {}
    chain_faults = []
    lengths = []
    ends = []
    chains = int(config["scan_chains"])
    for chain in range(chains):
        net = loads.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while net is not None:
            following = [(inst, pin) for inst, pin in sinks(net) if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out"))]
            if len(following) != 1:
                chain_faults.append(f"chain {chain} forks or stops after {length} flops at {net} ({following[:3]})")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    chain_faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in chained:
                chain_faults.append(f"{inst} is in chains {chained[inst]} and {chain}")
                break
            chained[inst] = chain
            length += 1
            last = inst
            net = loads.get((inst, "Q"))
        lengths.append(length)
        ends.append(last)

    # No chain ends on a synchronizer's first stage, and that stage feeds nothing but its next stage. The
    # first stage feeds another flop of the synchronizer and is fed by none; later stages are ordinary flops.
    for prefix in config["synchronizers"]:
        stages = [name for name in flops if name.startswith(prefix + ".")]
        if not stages:
            chain_faults.append(f"no synchronizer flops under {prefix}")
        readers_of = {name: {(inst, pin) for inst, pin in sinks(loads.get((name, "Q"), "")) if inst != name}
                      for name in stages}
        fed = {inst for name in stages for inst, pin in readers_of[name] if inst in stages and pin == "D"}
        firsts = [name for name in stages
                  if name not in fed and any(inst in stages and pin == "D" for inst, pin in readers_of[name])]
        if stages and not firsts:
            chain_faults.append(f"no first stage found under {prefix}")
        for name in firsts:
            readers = readers_of[name]
            if name in ends:
                chain_faults.append(f"a chain ends on the synchronizer's first stage {name}")
            if len({inst for inst, _ in readers}) != 1:
                chain_faults.append(f"the synchronizer's first stage {name} feeds more than its next stage")
    unchained = flops - set(chained)
    enables = {inst for inst, pin in sinks(loads.get(("PIN", "scan_en"), "")) if pin == "SCE"}
    if unchained:
        chain_faults.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")
    if plain:
        chain_faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if flops - enables:
        chain_faults.append(f"{len(flops - enables)} scan flops without scan_en on SCE")
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
        chain_faults.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    spare_flops = sum(1 for name, value in components.items() if re.match(r"sg13g2_dfrbp", value[0]) and spare_cluster_of(name))
    report.check("scan chains", not chain_faults and len(lengths) == chains,
                 "; ".join(chain_faults[:4]) or f"{chains} chains of {min(lengths)} to {max(lengths)} flops; "
                 f"{spare_flops} spare flops left out, their clock tied until a fix uses them")

    # SPARE CELLS
    # Every cluster holds the cells of the settings and its ties, fixed, with each input on a tie of its own
    # cluster and each output open. Every other standard cell lies within the reach of a cluster's flop.
    spare_faults = []
    clusters = {}
    for name, value in components.items():
        cluster = spare_cluster_of(name)
        if cluster:
            clusters.setdefault(cluster, []).append(name)
    directions = lef_directions(args.cell_lef) if args.cell_lef else {}
    logic = [str(master) for master in config["spare_cluster"]]
    inputs = sum(1 for master in logic for pin, way in directions.get(master, {}).items() if way == "INPUT")
    ties = math.ceil(inputs / int(config["spare_tie_fanout"])) if inputs else 0
    wanted = sorted(logic + [config["spare_tie"]] * ties)
    if not directions:
        spare_faults.append("no cell LEF to read pin directions from")
    if len(clusters) != int(config["spare_clusters"]):
        spare_faults.append(f"{len(clusters)} clusters, the settings plan {int(config['spare_clusters'])}")
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst in components and directions.get(components[inst][0], {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(inst)
    # A fix in metal lists the spare cells that it uses: they keep their places but leave the tie rule, and
    # a used flop is a register outside the chains.
    used = {str(name) for name in config.get("spare_used", [])}
    unknown = sorted(name for name in used if spare_cluster_of(name) not in clusters or name not in components)
    if unknown:
        spare_faults.append(f"used spare {unknown[0]} is not in the layout")
    flop_places = []
    spare_area = 0.0
    for cluster, names in sorted(clusters.items()):
        masters = sorted(components[name][0] for name in names)
        if masters != wanted:
            spare_faults.append(f"{cluster} holds {len(names)} cells, not the {len(wanted)} of the settings")
        for name in names:
            master, status, x, y, orient = components[name]
            spare_area += areas.get(master, 0.0)
            if status not in ("FIXED", "FIRM"):
                spare_faults.append(f"{name} is {status}, not fixed")
            if master.startswith("sg13g2_dfrbp") and x is not None and name not in used:
                flop_places.append((x, y))
            if name in used:
                continue
            for pin, way in directions.get(master, {}).items():
                net = loads.get((name, pin))
                if way == "INPUT":
                    source = drivers.get(net, []) if net else []
                    if len(source) != 1 or components[source[0]][0] != config["spare_tie"] or spare_cluster_of(source[0]) != cluster:
                        spare_faults.append(f"{name}/{pin} is not on a tie of {cluster}")
                elif way == "OUTPUT" and net and master != config["spare_tie"]:
                    if any(inst != name for inst, _ in design["nets"][net]):
                        spare_faults.append(f"{name}/{pin} drives {net}")
    reach = float(config["spare_reach"])
    farthest = (0.0, None)
    for name, (master, status, x, y, orient) in components.items():
        if x is None or master in sizes or spare_cluster_of(name) or master.startswith("sg13g2_fill_"):
            continue
        distance = min((abs(x - fx) + abs(y - fy) for fx, fy in flop_places), default=math.inf)
        if distance > farthest[0]:
            farthest = (distance, name)
    if farthest[0] > reach:
        spare_faults.append(f"{farthest[1]} is {farthest[0]:.0f} um from the nearest spare flop, over {reach:.0f} um")
    placed_cells = sum(areas.get(master, 0.0) for name, (master, *_) in components.items()
                       if master not in sizes and not master.startswith("sg13g2_fill_"))
    share = spare_area / placed_cells if placed_cells else math.inf
    if share > float(config["spare_area_share"]):
        spare_faults.append(f"spares take {100 * share:.2f}% of the cell area, over {100 * float(config['spare_area_share']):.0f}%")
    spare_count = sum(len(names) for names in clusters.values())
    used_flops = sorted(name for name in used if components.get(name, ("",))[0].startswith("sg13g2_dfrbp"))
    report.check("spare cells", not spare_faults,
                 "; ".join(spare_faults[:4]) or f"{len(clusters)} clusters of {len(wanted)} cells ({spare_count} cells, "
                 f"{spare_area:.0f} um2, {100 * share:.2f}% of the cell area), farthest cell {farthest[0]:.0f} um from a spare flop, "
                 f"{len(used)} used" + (f", flops outside the chains: {', '.join(used_flops)}" if used_flops else ""))

    # ROUTING LAYERS
    layer_faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = config[key].split("-")
        if LAYERS.index(high) > LAYERS.index("Metal5") or LAYERS.index(low) < LAYERS.index("Metal1"):
            layer_faults.append(f"{key} {config[key]} leaves Metal1 to Metal5")
    above = sorted(layer for layer in design["signal_layers"] if layer in LAYERS[5:])
    if above:
        layer_faults.append(f"signal wires on {', '.join(above)}")
    if "TopMetal2" in design["supply_layers"]:
        layer_faults.append("supply wires on TopMetal2")
    report.check("layers", not layer_faults, "; ".join(layer_faults) or
                 f"signals {config['signal_layers']}, grid on {', '.join(sorted(design['supply_layers']))}")

    print(f"{report.failures} of {len(report.names)} checks failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  check_floorplan could not run: {error!r}")
        sys.exit(2)
