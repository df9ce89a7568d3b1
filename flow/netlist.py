import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def instances(netlist_path):
    """(master, instance name) for every cell of the netlist, escapes removed."""
    text = open(netlist_path).read()
    found = []
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        found.append((master, name.lstrip("\\")))
    return found


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unit_of(name):
    """The top-level instance that holds a cell; registers and gates of the top itself give 'top'."""
    head = name.split(".", 1)
    return head[0] if len(head) == 2 else "top"


def unit_totals(cells, areas, macros=()):
    counts = defaultdict(int)
    total = defaultdict(float)
    for master, name in cells:
        if master in macros:
            continue
        unit = unit_of(name)
        counts[unit] += 1
        total[unit] += areas[master]
    return counts, total


LANE_BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
WIDE_BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def macro_role(master, name):
    """The floorplan's name for a bank macro (lane_3, row_bank, shadow_1), found from its master and path."""
    if master == LANE_BANK:
        match = re.match(r"g_lane\[(\d+)\]\.", name)
        return f"lane_{match.group(1)}" if match else None
    if master == WIDE_BANK:
        if name.startswith("u_row_bank."):
            return "row_bank"
        match = re.search(r"u_shadow_(\d+)\.", name)
        return f"shadow_{match.group(1)}" if match else None
    return None
