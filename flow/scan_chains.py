#!/usr/bin/env python3
import argparse
import sys


def hilbert_index(x, y, order):
    """Distance along a Hilbert curve of 2**order cells a side."""
    index = 0
    side = 1 << (order - 1)
    while side > 0:
        right = 1 if x & side else 0
        up = 1 if y & side else 0
        index += side * side * ((3 * right) ^ up)
        if up == 0:
            if right == 1:
                x, y = side - 1 - x, side - 1 - y
            x, y = y, x
        side >>= 1
    return index


parser = argparse.ArgumentParser(description="Orders the scan flops into balanced chains by place, along a Hilbert curve over the core.")
parser.add_argument("flops", help="name, x and y in um, and role (flop, held, sync_first, sync_next) a line")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("-o", "--output", required=True, help="chain, position and name a line")
args = parser.parse_args()

flops = []
for line in open(args.flops):
    name, x, y, role = line.split()
    flops.append((name, float(x), float(y), role))
if not flops:
    sys.exit("scan_chains: no scan flops")

# A synchronizer's first stage is followed at once by its next stage, so that no chain ends on it and its
# output reaches no other flop.
units = []
firsts = {name: (x, y) for name, x, y, role in flops if role == "sync_first"}
nexts = [name for name, _, _, role in flops if role == "sync_next"]
if len(firsts) != len(nexts):
    sys.exit("scan_chains: synchronizer stages do not pair up")
for (first, place), second in zip(sorted(firsts.items()), sorted(nexts)):
    units.append(([first, second], place))
for name, x, y, role in flops:
    if role in ("flop", "held"):
        units.append(([name], (x, y)))
held = {name for name, _, _, role in flops if role == "held"}

low_x = min(place[0] for _, place in units)
low_y = min(place[1] for _, place in units)
span = max(max(place[0] - low_x, place[1] - low_y) for _, place in units) or 1.0
order = 10
cells = (1 << order) - 1
units.sort(key=lambda unit: hilbert_index(int((unit[1][0] - low_x) / span * cells),
                                          int((unit[1][1] - low_y) / span * cells), order))

# Cut into chains of equal length, each cut moved forward to the end of a unit.
total = sum(len(names) for names, _ in units)
chain_units = []
start = 0
position = 0
for chain in range(args.chains):
    target = round(total * (chain + 1) / args.chains)
    end = start
    while end < len(units) and (position < target or chain == args.chains - 1):
        position += len(units[end][0])
        end += 1
    chain_units.append(units[start:end])
    start = end

# Chains end only on a flop with a reset, so every scan_out is known after reset: the last unit of a
# chain that may end one moves to its end.
for members in chain_units:
    if not members:
        sys.exit("scan_chains: an empty chain")
    last = max((index for index, (names, _) in enumerate(members) if names[-1] not in held), default=None)
    if last is None:
        sys.exit("scan_chains: a chain without a flop that has a reset")
    members.append(members.pop(last))

chains = [[name for names, _ in members for name in names] for members in chain_units]
sequence = [name for names in chains for name in names]

with open(args.output, "w") as out:
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            out.write(f"{chain} {position} {name}\n")
lengths = [len(names) for names in chains]
print(f"scan: {len(sequence)} flops in {args.chains} chains of {min(lengths)} to {max(lengths)}")
