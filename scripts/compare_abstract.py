#!/usr/bin/env python3
import argparse
import re
import sys

FROZEN = ("size", "pin order", "pin direction and use", "pin shapes", "supply pins")


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def read_lef(path):
    """Size, pins in order with their direction, use, shapes and antenna lines, and obstruction layers."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    order = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"RECT\s+(.*?)\s*;", line)
            if found:
                if layer is None:
                    fail(f"{path}: pin {name} has a shape with no layer")
                shapes.append((layer, tuple(float(v) for v in found.group(1).split())))
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        if not shapes or not direction:
            fail(f"{path}: pin {name} has no shape or no direction")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes),
                      "antenna": sorted(re.findall(r"^\s*(ANTENNA\S+.*?)\s*;", pin_body, re.M))}
        order.append(name)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "order": order, "obstruction": sorted(set(layers))}


parser = argparse.ArgumentParser(
    description="Compares the LEF abstract of a release with an earlier release's: the outline, pin order, "
    "pins and supply pins must be equal, and every other difference is listed.")
parser.add_argument("earlier")
parser.add_argument("new")
args = parser.parse_args()

earlier = read_lef(args.earlier)
new = read_lef(args.new)
errors = []
notes = []

# FROZEN ABSTRACT
if earlier["name"] != new["name"]:
    errors.append(f"macro {earlier['name']} became {new['name']}")
if earlier["size"] != new["size"]:
    errors.append(f"size {earlier['size']} became {new['size']}")
if earlier["order"] != new["order"]:
    gone = [p for p in earlier["order"] if p not in new["pins"]]
    added = [p for p in new["order"] if p not in earlier["pins"]]
    errors.append(f"pin order differs ({len(gone)} pins gone, {len(added)} added)")
for name in earlier["order"]:
    if name not in new["pins"]:
        continue
    before, after = earlier["pins"][name], new["pins"][name]
    if (before["direction"], before["use"]) != (after["direction"], after["use"]):
        errors.append(f"pin {name}: direction or use changed")
    if before["shapes"] != after["shapes"]:
        kind = "supply pin" if before["use"] in ("POWER", "GROUND") else "pin"
        errors.append(f"{kind} {name}: shapes changed ({len(before['shapes'])} then {len(after['shapes'])})")

# OTHER DIFFERENCES
if earlier["obstruction"] != new["obstruction"]:
    notes.append(f"obstruction layers {earlier['obstruction']} became {new['obstruction']}")
changed = [name for name in earlier["order"] if name in new["pins"]
           and earlier["pins"][name]["antenna"] != new["pins"][name]["antenna"]]
if changed:
    notes.append(f"antenna figures differ on {len(changed)} of {len(earlier['order'])} pins, "
                 f"first {', '.join(changed[:6])}")
    for name in changed[:3]:
        before = set(earlier["pins"][name]["antenna"])
        after = set(new["pins"][name]["antenna"])
        notes.append(f"  {name}: {sorted(before - after)} became {sorted(after - before)}")

print(f"earlier {args.earlier}: {earlier['name']} {earlier['size'][0]} x {earlier['size'][1]} um, "
      f"{len(earlier['order'])} pins")
print(f"new {args.new}: {new['name']} {new['size'][0]} x {new['size'][1]} um, {len(new['order'])} pins")
for note in notes:
    print(f"note: {note}")
for error in errors[:40]:
    print(f"ERROR {error}")
if errors:
    print(f"FAIL abstract: {len(errors)} differences in the frozen parts ({', '.join(FROZEN)})")
    sys.exit(1)
print(f"PASS abstract: {', '.join(FROZEN)} equal; {len(notes) and 'other differences listed above' or 'nothing else differs'}")
