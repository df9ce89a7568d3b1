import re


def read(path):
    text = re.sub(r";#[^\n]*", "", open(path).read())
    text = re.sub(r"^\s*#[^\n]*", "", text, flags=re.M)
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            values[name] = [convert(word) for word in value[1:-1].split()]
        else:
            values[name] = convert(value)
    return values


def convert(word):
    try:
        return float(word)
    except ValueError:
        return word


def macro_rows(values):
    rows = []
    number = 1
    while f"macro_row_{number}" in values:
        orientation, *roles = values[f"macro_row_{number}"]
        rows.append((orientation, roles))
        number += 1
    return rows


def macro_pairs(values):
    """Rows that stand back to back, as (upper, lower) indexes from 0."""
    pairs = []
    number = 1
    while f"macro_pair_{number}" in values:
        upper, lower = values[f"macro_pair_{number}"]
        pairs.append((int(upper) - 1, int(lower) - 1))
        number += 1
    return pairs
