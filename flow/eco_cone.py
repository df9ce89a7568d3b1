#!/usr/bin/env python3
"""Plans a functional ECO on a routed layout from a resynthesized netlist."""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
FILL_PATTERN = re.compile(r"sg13g2_fill_(\d+)$")


def fail(message):
    sys.exit(f"eco_cone: {message}")


# LIBERTY
def liberty_cells(text):
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = text[match.end():]
        depth = 1
        for index, char in enumerate(body):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), body[:index]
                    break


def parse_liberty(paths, macro_paths):
    cells = {}
    for path in paths:
        for name, body in liberty_cells(open(path).read()):
            cell = {"inputs": [], "outputs": {}, "clocks": [], "kind": "logic"}
            if re.search(r"\n\s*(ff|latch|ff_bank)\s*\(", body) or "statetable" in body:
                cell["kind"] = "sequential"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*\"?true", head):
                        cell["clocks"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    # A macro's pins are read by their bus or pin name; each bit takes its bus's direction.
    for path in macro_paths:
        for name, body in liberty_cells(open(path).read()):
            directions = {}
            for pin in re.finditer(r"\b(bus|pin)\s*\(\s*(\w+)\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[pin.end():pin.end() + 400])
                if direction:
                    directions[pin.group(2)] = direction.group(1)
            cells[name] = {"kind": "macro", "directions": directions, "inputs": None, "outputs": {}, "clocks": None}
    return cells


def pin_direction(info, pin):
    if info["kind"] == "macro":
        return info["directions"].get(pin.split("[")[0])
    if pin in info["outputs"]:
        return "output"
    if pin in info["inputs"]:
        return "input"
    return None


def is_clock_pin(info, pin):
    if info["kind"] == "macro":
        return pin.split("[")[0].endswith("CLK")
    return pin in info["clocks"]


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = expression.strip()
        return [], (lambda env: ZERO if value == "0" else ONE)
    code = compile(expression.strip(), "<function>", "eval")
    return names, (lambda env: eval(code, {}, env))


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


# NETLIST
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+);", statement, re.S)
            for name in declaration.group(5).split(","):
                name = unescape(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;", statement, re.S)
        if not match:
            fail(f"{path}: unread statement: {statement[:80]}")
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        for pin, net in pins.items():
            if net.startswith("1'b") or "'" in net:
                fail(f"{path}: constant on {name}/{pin}")
        instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.instances = parse_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                fail(f"{path}: no Liberty for cell {cell} of {name}")
            for pin, net in pins.items():
                direction = pin_direction(info, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{path}: {cell} has no pin {pin} ({name})")

    def kind(self, instance):
        return self.library[self.instances[instance][0]]["kind"]

    def leaf_key(self, net):
        """The key of a net that starts a cone: a port, or an output of a register, clock gate or macro."""
        instance, pin = self.driver.get(net, (None, None))
        if instance is None:
            return f"undriven:{net}"
        if instance == "port":
            return f"port:{net}"
        if self.kind(instance) != "logic":
            return f"out:{instance}/{pin}"
        return None


def leaf_vector(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    # Each signal leans to 1 in about a quarter of the words and to 0 in another quarter, chosen apart
    # for every signal, so that wide ANDs and ORs and compares against mixed constants also toggle.
    lean = generator.integers(0, 4, size=WORDS)
    vector = words[0].copy()
    vector[lean == 1] |= words[1][lean == 1] | words[2][lean == 1]
    vector[lean == 2] &= words[1][lean == 2] & words[2][lean == 2]
    return vector


def simulate(netlist, compiled):
    """The signature of every net driven by logic or a leaf."""
    signature = {}
    for net in netlist.driver:
        key = netlist.leaf_key(net)
        if key is not None:
            signature[net] = leaf_vector(key)
    for net in list(netlist.driver):
        if net in signature:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in signature:
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            cell, pins = netlist.instances[instance]
            names, function = compiled[(cell, pin)]
            missing = []
            for name in names:
                input_net = pins.get(name)
                if input_net is None:
                    fail(f"{netlist.path}: {instance}/{name} is open")
                if input_net not in signature:
                    if input_net not in netlist.driver:
                        signature[input_net] = leaf_vector(f"undriven:{input_net}")
                    else:
                        missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    fail(f"{netlist.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            environment = {name: signature[pins[name]] for name in names}
            signature[current] = function(environment)
            stack.pop()
    return signature


def endpoints(netlist, skip_pins, skip_ports):
    """Every input of a register, clock gate or macro but clocks and scan pins, and every output port."""
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        info = netlist.library[cell]
        if info["kind"] == "logic":
            continue
        for pin, net in pins.items():
            if pin_direction(info, pin) != "input" or is_clock_pin(info, pin):
                continue
            if pin in skip_pins.get(info["kind"], ()):
                continue
            result[f"{name}/{pin}"] = net
    for name, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern, name) for pattern in skip_ports):
            result[f"port:{name}"] = name
    return result


# LAYOUT
def parse_lef_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
    return sizes


def def_unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def parse_def(path):
    rows = []
    components = {}
    scale = None
    section = None
    pending = ""
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            break
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", pending)
        if match:
            components[def_unescape(match.group(1))] = {"master": match.group(2), "x": int(match.group(4)),
                                                        "y": int(match.group(5)), "orient": match.group(6),
                                                        "status": match.group(3)}
        elif pending.strip().startswith("-"):
            fail(f"{path}: unread component: {pending.strip()[:80]}")
        pending = ""
    return scale, rows, components


# THE PLAN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cells' widths")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out\\[\\d+\\]"])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--rows-searched", type=int, default=12)
    parser.add_argument("--cone-limit", type=int, default=300, help="logic cells behind a rectification point")
    parser.add_argument("--plan", required=True, help="Tcl commands for the layout tool")
    parser.add_argument("--report", required=True, help="JSON of the prediction")
    args = parser.parse_args()

    library = parse_liberty(args.liberty, args.macro_liberty)
    fanout = re.search(r"default_max_fanout\s*:\s*(\d+)", open(args.liberty[0]).read())
    if not fanout:
        fail(f"{args.liberty[0]} gives no default_max_fanout")
    max_fanout = int(fanout.group(1))
    compiled = {}
    for cell, info in library.items():
        for pin, function in info["outputs"].items():
            if info["kind"] == "logic":
                if function is None:
                    fail(f"{cell}/{pin} has no function")
                compiled[(cell, pin)] = compile_function(function)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    old_signature = simulate(old, compiled)
    new_signature = simulate(new, compiled)

    # ENDPOINTS WHOSE FUNCTION CHANGED
    # The layout's flops are scan flops, whose scan data and enable pins the synthesized netlist lacks.
    skip_pins = {"sequential": ("SCD", "SCE")}
    old_endpoints = endpoints(old, skip_pins, args.skip_ports)
    new_endpoints = endpoints(new, skip_pins, args.skip_ports)
    missing = sorted(set(new_endpoints) - set(old_endpoints))
    extra = sorted(set(old_endpoints) - set(new_endpoints))
    if missing or extra:
        fail(f"endpoints differ: {len(missing)} only in {args.new} ({missing[:5]}), "
             f"{len(extra)} only in {args.old} ({extra[:5]})")
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if not np.array_equal(new_signature[net], old_signature[old_endpoints[key]]):
            changed.append(key)
    print(f"eco_cone: {len(new_endpoints)} endpoints compared, {len(changed)} changed")

    # NETS OF THE LAYOUT BY FUNCTION
    scale, rows, components = parse_def(args.def_file)
    for name in old.instances:
        if name not in components:
            fail(f"{name} of {args.old} is not in {args.def_file}")
    clock_nets = set()
    for net, loads in old.loads.items():
        for instance, pin in loads:
            if instance != "port" and is_clock_pin(library[old.instances[instance][0]], pin):
                clock_nets.add(net)
    by_signature = defaultdict(list)
    for net, vector in old_signature.items():
        if net in clock_nets or net not in old.driver:
            continue
        by_signature[vector.tobytes()].append(net)

    def location(instance):
        if instance == "port":
            return None
        component = components[instance]
        return (component["x"], component["y"])

    def net_location(net):
        instance, _ = old.driver[net]
        return location(instance)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # NEW CONES
    # A net of the new netlist that some net of the layout already carries is taken from the nearest
    # such net; its complement costs an inverter; anything else brings its driving cell along.
    new_cells = {}
    new_nets = {}
    mapped = {}
    rewired = []

    def target_of(key):
        instance = key.split("/")[0]
        if instance.startswith("port:"):
            return None
        return location(instance)

    # A net of the layout takes new loads only up to the cells' fanout limit; past it the cell that drives
    # the net in the new netlist is built anew.
    added_loads = defaultdict(int)

    def room(old_net, count):
        return len(old.loads.get(old_net, [])) + added_loads[old_net] + count <= max_fanout

    def nearest(nets, near):
        scored = [(distance(net_location(c), near) if near and net_location(c) else 0, c) for c in nets]
        return min(scored)[1]

    def take(net, near, count=1):
        if net in mapped and (mapped[net][0] == "new" or room(mapped[net][1], count)):
            if mapped[net][0] == "old":
                added_loads[mapped[net][1]] += count
            return mapped[net]
        vector = new_signature[net]
        candidates = [c for c in by_signature.get(vector.tobytes(), []) if room(c, count)]
        if candidates:
            choice = nearest(candidates, near)
            added_loads[choice] += count
            mapped[net] = ("old", choice)
            return mapped[net]
        # A cell of the new netlist whose inputs the layout already carries is one cell at the same depth,
        # which is taken before an inverter behind an existing net.
        instance, pin = new.driver.get(net, ("port", None))
        if instance != "port" and new.kind(instance) == "logic":
            cell, pins = new.instances[instance]
            if all(any(room(c, 1) for c in by_signature.get(new_signature[pins[p]].tobytes(), []))
                   for p in library[cell]["inputs"]):
                return build(net, near)
        complement = [c for c in by_signature.get((~vector).tobytes(), []) if room(c, 1)]
        if complement:
            source = nearest(complement, near)
            added_loads[source] += 1
            name = f"{args.prefix}inv_{len(new_cells)}"
            output = f"{args.prefix}net_{len(new_nets)}"
            new_nets[output] = name
            new_cells[name] = {"master": "sg13g2_inv_1", "pins": {"A": ("old", source), "Y": ("new", output)}}
            mapped[net] = ("new", output)
            return mapped[net]
        return build(net, near)

    def build(net, near):
        instance, pin = new.driver[net]
        if instance == "port" or new.kind(instance) != "logic":
            fail(f"net {net} of {args.new} starts at {instance}/{pin}, which the layout has nowhere")
        cell, pins = new.instances[instance]
        name = f"{args.prefix}{len(new_cells)}"
        output = f"{args.prefix}net_{len(new_nets)}"
        new_nets[output] = name
        mapped[net] = ("new", output)
        connections = {pin: ("new", output)}
        new_cells[name] = {"master": cell, "pins": connections, "source": instance}
        for input_pin in library[cell]["inputs"]:
            connections[input_pin] = take(pins[input_pin], near)
        for other_pin, other_net in pins.items():
            if other_pin != pin and other_pin in library[cell]["outputs"]:
                fail(f"{instance} drives two outputs")
        return mapped[net]

    # RECTIFICATION POINTS
    # The change usually sits deep in the cones of the changed endpoints. A net of the layout whose loads,
    # moved to a net of the new netlist, put every endpoint behind it right is changed at that point, and
    # the cells behind it stay. Each changed endpoint is covered by the point that brings the fewest new
    # and removed cells; its own input is the point of last resort.
    compared = {}
    for key, net in old_endpoints.items():
        instance = key.split("/")[0]
        compared[(instance if not key.startswith("port:") else "port", key.split("/")[-1] if not key.startswith("port:") else key[5:])] = key

    def forward(net):
        """The logic cells behind a net of the layout, in order, and the endpoints that they reach."""
        gates = []
        seen = set()
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in old.loads.get(current, []):
                key = compared.get((instance, pin if instance != "port" else current))
                if instance == "port" or old.kind(instance) != "logic":
                    if key is None:
                        return None, None
                    reached.add(key)
                    continue
                if instance in seen:
                    continue
                seen.add(instance)
                gates.append(instance)
                if len(gates) > args.cone_limit:
                    return None, None
                cell, pins = old.instances[instance]
                stack.extend(n for p, n in pins.items() if pin_direction(library[cell], p) == "output")
        # Topological order inside the cone.
        outputs = {}
        for instance in gates:
            cell, pins = old.instances[instance]
            for p, n in pins.items():
                if pin_direction(library[cell], p) == "output":
                    outputs[n] = instance
        order = []
        placed = set()
        pending = list(gates)
        while pending:
            progress = []
            for instance in pending:
                cell, pins = old.instances[instance]
                inputs = [n for p, n in pins.items() if pin_direction(library[cell], p) == "input"]
                if all(n not in outputs or outputs[n] in placed for n in inputs):
                    progress.append(instance)
            if not progress:
                return None, None
            for instance in progress:
                placed.add(instance)
                order.append(instance)
            pending = [i for i in pending if i not in placed]
        return order, reached

    def substitute(net, vector, order, reached):
        values = {net: vector}
        for instance in order:
            cell, pins = old.instances[instance]
            for pin, output in pins.items():
                if pin_direction(library[cell], pin) != "output":
                    continue
                names, function = compiled[(cell, pin)]
                values[output] = function({n: values.get(pins[n], old_signature[pins[n]]) for n in names})
        for key in reached:
            value = values.get(old_endpoints[key], old_signature[old_endpoints[key]])
            if not np.array_equal(value, new_signature[new_endpoints[key]]):
                return False
        return True

    def backward(netlist, starts, stop, limit):
        nets = []
        seen = set()
        stack = list(starts)
        while stack and len(nets) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            if stop(net):
                continue
            instance, pin = netlist.driver.get(net, ("port", None))
            if instance == "port" or netlist.kind(instance) != "logic":
                continue
            cell, pins = netlist.instances[instance]
            stack.extend(n for p, n in pins.items() if pin_direction(library[cell], p) == "input")
        return nets

    def exclusive_cone(net):
        """The logic cells of the layout that drive only this net's cone."""
        count = {}
        dead = []
        stack = [net]
        while stack:
            current = stack.pop()
            instance, pin = old.driver.get(current, ("port", None))
            if instance == "port" or old.kind(instance) != "logic" or instance in dead:
                continue
            if current != net:
                count[current] = count.get(current, 0) + 1
                if count[current] < len(old.loads.get(current, [])):
                    continue
            dead.append(instance)
            cell, pins = old.instances[instance]
            stack.extend(n for p, n in pins.items() if pin_direction(library[cell], p) == "input")
        return dead

    def needed(net, found):
        """The cells of the new netlist that building this net brings, added to found."""
        stack = [net]
        while stack:
            current = stack.pop()
            if by_signature.get(new_signature[current].tobytes()):
                continue
            if by_signature.get((~new_signature[current]).tobytes()):
                found.add(f"inverter:{current}")
                continue
            instance, pin = new.driver[current]
            if instance == "port" or new.kind(instance) != "logic" or instance in found:
                continue
            found.add(instance)
            cell, pins = new.instances[instance]
            stack.extend(pins[p] for p in library[cell]["inputs"])
        return found

    changed_set = set(changed)
    old_points = backward(old, [old_endpoints[key] for key in changed], lambda net: False, args.cone_limit * 20)
    new_points = backward(new, [new_endpoints[key] for key in changed],
                          lambda net: bool(by_signature.get(new_signature[net].tobytes())), args.cone_limit * 20)
    by_vector = {}
    for net in new_points:
        by_vector.setdefault(new_signature[net].tobytes(), net)
    candidates = []
    for net in old_points:
        if net not in old.driver or old.driver[net][0] == "port" or net in clock_nets:
            continue
        order, reached = forward(net)
        if order is None or not (reached & changed_set):
            continue
        for vector_bytes, source in by_vector.items():
            if vector_bytes == old_signature[net].tobytes():
                continue
            if substitute(net, new_signature[source], order, reached):
                cost = len(needed(source, set())) + len(exclusive_cone(net))
                candidates.append((net, source, reached & changed_set, cost, order))
    print(f"eco_cone: {len(old_points)} nets of the layout and {len(by_vector)} functions of the new netlist "
          f"tried, {len(candidates)} rectification points")
    uncovered = set(changed)
    chosen = []
    while uncovered:
        best = None
        for candidate in candidates:
            gain = len(candidate[2] & uncovered)
            if gain == 0 or (candidate[2] - uncovered):
                continue
            score = (candidate[3] / gain, -gain, candidate[0])
            if best is None or score < best[0]:
                best = (score, candidate)
        if best is None:
            break
        chosen.append(best[1])
        uncovered -= best[1][2]
    # Nets behind a chosen point change their value, so no new cone may take them.
    behind = set()
    for net, source, covered, cost, order in chosen:
        for instance in order:
            cell, pins = old.instances[instance]
            behind.update(n for p, n in pins.items() if pin_direction(library[cell], p) == "output")
    for key in list(by_signature):
        by_signature[key] = [net for net in by_signature[key] if net not in behind]
    for net, source, covered, cost, order in chosen:
        driver = old.driver[net][0]
        result = take(source, location(driver), len(old.loads[net]))
        for instance, pin in old.loads[net]:
            rewired.append((f"{instance}/{pin}", net, result))
    for key in sorted(uncovered):
        result = take(new_endpoints[key], target_of(key))
        rewired.append((key, old_endpoints[key], result))
    print(f"eco_cone: {len(chosen)} rectification points cover {len(changed) - len(uncovered)} endpoints, "
          f"{len(uncovered)} take their whole cone")
    # Every endpoint behind a chosen point gets new logic, also where the random patterns saw no change.
    reached = sorted(set().union(*[forward(net)[1] for net, source, covered, cost, order in chosen]) | uncovered) \
        if chosen or uncovered else []
    print(f"eco_cone: {len(reached)} endpoints lie behind the changed nets")

    # CELLS LEFT WITHOUT LOADS
    loads = {net: len(pins) for net, pins in old.loads.items()}
    for key, old_net, source in rewired:
        loads[old_net] -= 1
    for cell in new_cells.values():
        for pin, (side, net) in cell["pins"].items():
            if side == "old" and pin in library[cell["master"]]["inputs"]:
                loads[net] = loads.get(net, 0) + 1
    removed = []
    queue = [net for key, net, source in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        if instance == "port" or old.kind(instance) != "logic" or instance in removed:
            continue
        cell, pins = old.instances[instance]
        outputs = [n for p, n in pins.items() if pin_direction(library[cell], p) == "output"]
        if any(loads.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(instance)
        for input_pin in library[cell]["inputs"]:
            input_net = pins.get(input_pin)
            if input_net is not None:
                loads[input_net] -= 1
                queue.append(input_net)

    # PLACEMENT IN FREE SITES BESIDE THE CONE
    # Fill and the removed cells' sites are free. Each new cell takes the free span nearest to the
    # cells that it connects, preferring the sites of removed cells, then spans that whole fill cells
    # cover exactly.
    sizes = parse_lef_sizes(args.lef)
    site = rows[0]["step"]
    row_height = round(sizes["sg13g2_fill_1"][1] * scale)
    row_of = {(row["y"], row["x"]): row for row in rows}
    free = defaultdict(list)
    for name, component in components.items():
        if FILL_PATTERN.match(component["master"]) or name in removed:
            width = round(sizes[component["master"]][0] * scale)
            free[component["y"]].append([component["x"], component["x"] + width, name])
    for spans in free.values():
        spans.sort()
    row_orient = {}
    for row in rows:
        row_orient[row["y"]] = row["orient"]
    row_ys = sorted(row_orient)

    def pin_targets(cell_name):
        points = []
        for pin, (side, net) in new_cells[cell_name]["pins"].items():
            if side == "old":
                point = net_location(net)
                if point:
                    points.append(point)
                if pin in library[new_cells[cell_name]["master"]]["outputs"]:
                    continue
            else:
                owner = new_nets[net]
                if owner != cell_name and "x" in new_cells[owner]:
                    points.append((new_cells[owner]["x"], new_cells[owner]["y"]))
        return points

    for key, old_net, source in rewired:
        if source[0] == "new":
            instance = key.split("/")[0]
            owner = new_nets[source[1]]
            new_cells[owner].setdefault("sinks", []).append(location(instance) if not instance.startswith("port:") else None)

    taken_fill = set()
    order = sorted(new_cells, key=lambda name: -len([p for p in new_cells[name]["pins"].values() if p[0] == "old"]))
    placed = []
    for _ in range(len(order)):
        best = None
        for name in order:
            if name in placed:
                continue
            points = pin_targets(name) + [p for p in new_cells[name].get("sinks", []) if p]
            if points and (best is None or len(points) > best[1]):
                best = (name, len(points), points)
        if best is None:
            name = next(n for n in order if n not in placed)
            fail(f"{name} connects nothing with a place")
        name, _, points = best
        target_x = sorted(p[0] for p in points)[len(points) // 2]
        target_y = sorted(p[1] for p in points)[len(points) // 2]
        width = round(sizes[new_cells[name]["master"]][0] * scale)
        choice = None
        nearest_rows = sorted(row_ys, key=lambda y: abs(y - target_y))[:args.rows_searched]
        for y in nearest_rows:
            spans = [s for s in free[y] if s[2] not in taken_fill]
            # Runs of adjacent free spans.
            runs = []
            for span in spans:
                if runs and runs[-1][-1][1] == span[0]:
                    runs[-1].append(span)
                else:
                    runs.append([span])
            for run in runs:
                for start in range(len(run)):
                    covered = 0
                    for end in range(start, len(run)):
                        covered = run[end][1] - run[start][0]
                        if covered >= width:
                            break
                    if covered < width:
                        break
                    x = run[start][0]
                    leftover = covered - width
                    fill_cells = sum(1 for span in run[start:end + 1] if span[2] not in removed)
                    cost = (abs(x + width // 2 - target_x) + abs(y - target_y) + (4 * site if leftover else 0)
                            + 8 * site * fill_cells)
                    if choice is None or cost < choice[0]:
                        choice = (cost, x, y, [s[2] for s in run[start:end + 1]], leftover)
        if choice is None:
            fail(f"no free span for {name} within {args.rows_searched} rows")
        cost, x, y, used, leftover = choice
        new_cells[name].update({"x": x, "y": y, "orient": row_orient[y], "covers": used, "leftover": leftover})
        taken_fill.update(used)
        # The part of the last span that the cell leaves free stays free for the next one.
        last = next(s for s in free[y] if s[2] == used[-1])
        if leftover:
            free[y].append([x + width, last[1], f"{used[-1]}:rest:{name}"])
            free[y].sort()
        placed.append(name)

    fill_removed = sorted(n for n in taken_fill if ":" not in n and n not in removed)
    gaps = []
    for name in placed:
        if new_cells[name]["leftover"]:
            gaps.append(new_cells[name]["leftover"])
    # Removed cells whose sites no new cell took leave gaps too.
    for name in removed:
        if name not in taken_fill:
            gaps.append(round(sizes[components[name]["master"]][0] * scale))

    def fill_count(width):
        count = 0
        for fill_width in (8, 4, 2, 1):
            count += width // (fill_width * site)
            width %= fill_width * site
        return count

    # Adjacent leftovers of one row join into one gap for the filler; counted apart, this is an upper bound.
    fill_added = sum(fill_count(gap) for gap in gaps)

    # TOUCHED NETS
    touched = set()
    for key, old_net, source in rewired:
        touched.add(old_net)
        touched.add(source[1])
    for cell in new_cells.values():
        for side, net in cell["pins"].values():
            touched.add(net)
    for instance in removed:
        for net in old.instances[instance][1].values():
            touched.add(net)

    # PLAN FOR THE LAYOUT TOOL
    with open(args.plan, "w") as handle:
        handle.write("# generated by flow/eco_cone.py\n")
        for instance in removed:
            handle.write(f"eco_remove {{{instance}}}\n")
        for name in fill_removed:
            handle.write(f"eco_remove {{{name}}}\n")
        for net in sorted(new_nets):
            handle.write(f"eco_net {{{net}}}\n")
        for name in placed:
            cell = new_cells[name]
            handle.write(f"eco_cell {{{name}}} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}\n")
        for name in placed:
            for pin, (side, net) in sorted(new_cells[name]["pins"].items()):
                handle.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for key, old_net, source in rewired:
            if key.startswith("port:"):
                fail(f"output port {key} changed, which this plan does not rewire")
            instance, pin = key.split("/")
            handle.write(f"eco_connect {{{instance}}} {pin} {{{source[1]}}}\n")
    report = {
        "endpoints_compared": len(new_endpoints),
        "endpoints_changed": changed,
        "endpoints_behind_change": reached,
        "cells_added_logic": len(new_cells),
        "cells_added_fill_at_most": fill_added,
        "cells_removed_logic": removed,
        "cells_removed_fill": fill_removed,
        "nets_touched": sorted(touched),
        "new_cells": {name: {k: v for k, v in cell.items() if k != "pins"} for name, cell in new_cells.items()},
        "reused_nets": sorted({net for cell in new_cells.values() for side, net in cell["pins"].values() if side == "old"}),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    print(f"eco_cone: {len(new_cells)} cells added, {len(removed)} removed, {len(fill_removed)} fill cells "
          f"removed, at most {fill_added} fill cells added, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
