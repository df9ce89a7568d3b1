#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import netlist  # noqa: E402

# REGISTERS THAT KEEP RUNNING IN A STALL
# Instance path and register patterns, with the reason why each may change on the edge after ready_q falls.
EXEMPT = [
    ("u_stall", "ready_q", "the out_ready port register, which starts and ends the stall"),
    ("u_reset_sync", "*", "reset synchronizer and release registers, which change only at a reset release"),
    ("u_in_link", "port_valid port_word ready_q", "input port registers and in_ready, on the port handshake"),
    ("u_in_link", "skid_count skid_wr skid_word", "write side of the input skid, which takes the beat in flight"),
    ("u_cfg", "cfg_err", "error pulse on the free clock; its set term carries run, so a stall ends a pulse and never starts one"),
    ("u_out_link", "skid_count skid_rd_ptr", "read side of the output skid, drained by the port handshake"),
    ("u_out_link", "out_valid out_first out_last out_data out_group", "output port registers, on the port handshake"),
    ("u_bist u_hub_* u_join_*", "*", "BIST control, read tracking and read joins, used only while the engine is idle"),
    ("u_row_bank u_out_link.u_shadow_* g_lane*.u_lane.u_bank", "bist_*", "BIST registers of the SRAM wrappers, behind their BIST gates"),
]
EXEMPT_GATES = {"u_bist.u_gate": "BIST gate, opened by bist_en and reads in flight",
                "u_hub_*.u_gate u_join_*.u_gate u_row_bank.u_bist_gate u_out_link.u_shadow_*.u_bist_gate "
                "g_lane[*].u_lane.u_bank.u_bist_gate":
                "BIST gates of the hubs, joins and wrappers, opened only by the mode register, its exit count and "
                "the BIST reset (checked by bist_gates_closed and lane_bist_gate_closed)"}

SECTION = "// STALL HOLD"
REFERENCE = re.compile(r"((?:(?:g_\w+\[\w+\]|u_\w+)\.)+)(\w+)((?:\[\d+\])*)")


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    """Module name to its body, comments removed."""
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


def block_end(body, start):
    """End of the statement or begin-end block that starts at start."""
    match = re.compile(r"\s*begin\b").match(body, start)
    if not match:
        return body.index(";", start) + 1
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", body[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise ValueError("unbalanced begin and end")


def generate_scope(body, position):
    """The for-generate scopes around a position, as name[*] joined by dots."""
    scopes = []
    pattern = re.compile(r"\bfor\s*\(\s*genvar[^)]*\)\s*begin\s*:\s*(\w+)|\bbegin\b|\bend\b")
    for match in pattern.finditer(body, 0, position):
        if match.group(1):
            scopes.append(match.group(1) + "[*]")
        elif match.group(0) == "begin":
            scopes.append(None)
        else:
            scopes.pop()
    return ".".join(s for s in scopes if s)


def registers(body):
    """(generate scope, name) of every name assigned with <= in an always_ff block, in order."""
    found = []
    for match in re.finditer(r"\balways_ff\s*@\s*\(([^)]*)\)", body):
        block = body[match.end():block_end(body, match.end())]
        for target in re.finditer(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block, re.M):
            # A register's scope is where it is declared, which may lie outside the generate loop that assigns it.
            declaration = re.search(r"\blogic\b[^;]*?\b" + target.group(1) + r"\b", body)
            scope = generate_scope(body, declaration.start()) if declaration else ""
            if (scope, target.group(1)) not in found:
                found.append((scope, target.group(1)))
    return found


def unpacked_sizes(body, name):
    """Sizes of the unpacked dimensions of a declared name, from literals and local parameters."""
    match = re.search(r"\blogic\b[^;]*?\b" + name + r"\s*((?:\[\s*\w+\s*\]\s*)+);", body)
    if not match:
        return []
    values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", body))
    return [int(values.get(size, size)) for size in re.findall(r"\[\s*(\w+)\s*\]", match.group(1))]


def instances(body, modules):
    """(module, instance path) of every instance of a known module, with for-generate scopes as name[*]."""
    found = []
    scopes = []
    pattern = re.compile(r"\bfor\s*\(\s*genvar[^)]*\)\s*begin\s*:\s*(\w+)|\bbegin\b(\s*:\s*\w+)?|\bend\b|"
                         r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
    for match in pattern.finditer(body):
        if match.group(1):
            scopes.append(match.group(1) + "[*]")
        elif match.group(0).lstrip().startswith("begin"):
            scopes.append(None)
        elif match.group(0).strip() == "end":
            scopes.pop()
        elif match.group(3) in modules:
            found.append((match.group(3), ".".join([s for s in scopes if s] + [match.group(4)])))
    return found


def hierarchy(modules, top):
    """(instance path, module) for every instance below the top."""
    found = []
    stack = [("", top)]
    while stack:
        path, module = stack.pop()
        for child, name in instances(modules[module], modules):
            child_path = f"{path}.{name}" if path else name
            found.append((child_path, child))
            stack.append((child_path, child))
    return sorted(found)


def exempt_reason(path, register):
    for paths, names, reason in EXEMPT:
        if any(fnmatch.fnmatchcase(path, p) for p in paths.split()) and \
                any(fnmatch.fnmatchcase(register, n) for n in names.split()):
            return reason
    return None


def lane_path(path):
    return re.sub(r"\[\w+\]", "[*]", path)


def stable_references(text):
    """(path, register) to the set of index tuples named inside every $stable() of the stall section."""
    found = {}
    for call in re.finditer(r"\$stable\s*\(", text):
        depth = 0
        for end in range(call.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            if depth == 0:
                break
        for match in REFERENCE.finditer(text[call.end():end]):
            key = (lane_path(match.group(1)[:-1]), match.group(2))
            index = tuple(int(i) for i in re.findall(r"\d+", match.group(3)))
            found.setdefault(key, set()).add(index)
    return found


parser = argparse.ArgumentParser(description="Holds the stall checks of the top to every register, gate and SRAM enable of the RTL.")
parser.add_argument("files", nargs="+", help="RTL files, the top's among them")
parser.add_argument("--top", default="malatya_vpc")
parser.add_argument("--netlist", help="synthesized netlist, whose every register must be a register of the RTL")
args = parser.parse_args()

modules = read_modules(args.files)
top_file = next(p for p in args.files if re.search(r"^\s*module\s+" + args.top + r"\b", open(p).read(), re.M))
top_text = open(top_file).read()
if SECTION not in top_text:
    print(f"FAIL stall hold: no section '{SECTION}' in {top_file}")
    sys.exit(1)
section = strip_comments(top_text[top_text.index(SECTION):])
named = stable_references(section)
problems = []

# REGISTERS OF THE RTL
held = {}
exempt = {}
instance_list = hierarchy(modules, args.top)
for path, module in instance_list:
    for scope, register in registers(modules[module]):
        key = (lane_path(f"{path}.{scope}" if scope else path), register)
        reason = exempt_reason(key[0], register)
        if reason:
            exempt[key] = reason
            if key in named:
                problems.append(f"{key[0]}.{register} is exempt but named in a hold check")
            continue
        held[key] = module
        sizes = unpacked_sizes(modules[module], register)
        want = set(itertools.product(*[range(s) for s in sizes]))
        got = named.get(key, set())
        if not got:
            problems.append(f"{key[0]}.{register} is in no hold check")
        elif got != want:
            missing = sorted(want - got)
            problems.append(f"{key[0]}.{register} is named as {sorted(got)[:4]}, missing elements {missing[:4]}")
for key in sorted(set(named) - set(held) - set(exempt)):
    problems.append(f"{key[0]}.{key[1]} in a hold check is no register of the RTL")

# GATE AND SRAM ENABLES
for path, module in instance_list:
    path = lane_path(path)
    exempt_gate = any(fnmatch.fnmatchcase(path, p.replace("[*]", "[[]*[]]")) for p in " ".join(EXEMPT_GATES).split())
    if module == "vpc_clock_gate" and not exempt_gate:
        if not re.search(re.escape(path).replace(r"\[\*\]", r"\[\w+\]") + r"\.enable\b", section):
            problems.append(f"gate {path} has no closed check")
    if module.startswith("vpc_sram_"):
        for pin in ("a_en", "b_en"):
            if not re.search(re.escape(path).replace(r"\[\*\]", r"\[\w+\]") + r"\." + pin + r"\b", section):
                problems.append(f"SRAM {path} has no closed check on {pin}")

# REGISTERS OF THE NETLIST
units = {}
if args.netlist:
    for master, name in netlist.instances(args.netlist):
        if not re.match(r"sg13g2_s?df", master):
            continue
        parts = re.sub(r"\$.*$", "", name).split(".")
        path = lane_path(".".join(parts[:-1]))
        register = re.sub(r"\[.*$", "", parts[-1])
        unit = units.setdefault(parts[0] if len(parts) > 1 else "top", [0, 0])
        if (path, register) in held:
            unit[0] += 1
        elif (path, register) in exempt:
            unit[1] += 1
        else:
            problems.append(f"netlist register {name} is no register of the RTL")

# REPORT
print(f"{len(held)} registers held in {len({k[0] for k in held})} instances, {len(exempt)} exempt:")
for reason in dict.fromkeys(exempt.values()):
    names = sorted(f"{p}.{r}" for (p, r), why in exempt.items() if why == reason)
    print(f"  {reason}: {' '.join(names)}")
for gate, reason in EXEMPT_GATES.items():
    print(f"  {reason}: {gate}")
if args.netlist:
    print(f"{'unit':<16}{'held':>8}{'exempt':>8}")
    for unit in sorted(units):
        print(f"{unit:<16}{units[unit][0]:>8}{units[unit][1]:>8}")
    total = [sum(u[i] for u in units.values()) for i in (0, 1)]
    print(f"{'all':<16}{total[0]:>8}{total[1]:>8}")
for problem in problems[:40]:
    print(f"ERROR {problem}")
if problems:
    print(f"FAIL stall hold: {len(problems)} errors above")
    sys.exit(1)
print("PASS stall hold: every register of the core is held, and every core gate and SRAM enable is checked")
