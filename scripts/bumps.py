#!/usr/bin/env python3
"""Bump points of the top's sign-off configurations, from the M9 straps of a top DEF.

Usage: bumps.py [--check] BASE_DEF TOML [STRAP_DEF]

Each rail's bumps stand on every other M9 strap of the rail: VDD on its first, third, ... strap from the
west, VSS on its second, fourth, ..., so that along a row the two rails alternate. The rows lie ROW_PITCH
apart from FIRST_ROW above the die's south edge, as many as fit below the die's north edge. A pad of
PAD um feeds its strap at three points, at its centre and PAD_POINT um either side along the strap,
each point held at least END_MARGIN um inside the ends of its strap.

The columns come from BASE_DEF's straps. STRAP_DEF (default BASE_DEF) is the layout that the
configuration signs off: each point is held within the extent of its strap there, and a column with no
strap of the same net and x there fails the script. It writes the [power] block of TOML in place, or
with --check compares the block with TOML's and fails, naming the points that differ.
"""
import re
import sys

FIRST_ROW = 16.0
ROW_PITCH = 50.0
PAD_POINT = 6.0
END_MARGIN = 1.0
LAYER = "M9"
START = {"VDD": 0, "VSS": 1}


def read_def(path):
    """Returns the DEF's database units, die box and the vertical M9 straps of VDD and VSS as (x, y0, y1)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"bumps: no SPECIALNETS in {path}")
    straps = {}
    for net in START:
        block = re.search(r"^\s*- %s\b(.*?);\s*$" % net, special.group(1), re.S | re.M)
        if not block:
            sys.exit(f"bumps: no special net {net} in {path}")
        found = set()
        for width, x0, y0, x1, y1 in re.findall(
                r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)" % LAYER, block.group(1)):
            if x1 not in ("*", x0):
                continue  # not vertical
            found.add((int(x0), int(y0), int(y1)))
        if not found:
            sys.exit(f"bumps: no vertical {LAYER} straps of {net} in {path}")
        straps[net] = sorted(found)
    return units, die, straps


def points(base_def, strap_def):
    units, die, straps = read_def(base_def)
    _, _, signed = read_def(strap_def)
    top = die[3]
    rows = []
    row = FIRST_ROW * units
    while row <= top:
        rows.append(row)
        row += ROW_PITCH * units
    result = {}
    for net, first in START.items():
        chosen = straps[net][first::2]
        result[net] = []
        for x, _, _ in chosen:
            extent = [(y0, y1) for sx, y0, y1 in signed[net] if sx == x]
            if not extent:
                sys.exit(f"bumps: no {LAYER} strap of {net} at x {x / units:.2f} in {strap_def}")
            y0, y1 = extent[0][0] + END_MARGIN * units, extent[0][1] - END_MARGIN * units
            for centre in rows:
                for y in (centre - PAD_POINT * units, centre, centre + PAD_POINT * units):
                    result[net].append((x, min(max(y, y0), y1)))
    return units, result


def block(units, result):
    lines = ["[power]"]
    for net in START:
        items = [f'["{LAYER}", {x / units:.2f}, {y / units:.2f}]' for x, y in result[net]]
        lines.append(f"sources.{net} = [")
        for i in range(0, len(items), 4):
            lines.append("    " + ", ".join(items[i:i + 4]) + ("," if i + 4 < len(items) else ""))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main(argv):
    check = "--check" in argv
    args = [a for a in argv if a != "--check"]
    if len(args) not in (2, 3):
        sys.exit(__doc__)
    base_def, toml = args[0], args[1]
    strap_def = args[2] if len(args) == 3 else base_def
    units, result = points(base_def, strap_def)
    new_block = block(units, result)
    text = open(toml).read()
    match = re.search(r"^\[power\]\n.*?^\]\n.*?^\]\n", text, re.S | re.M)
    if not match:
        sys.exit(f"bumps: no [power] block with VDD and VSS lists in {toml}")
    counts = ", ".join(f"{net} {len(result[net])} points" for net in START)
    if check:
        if match.group(0) != new_block:
            listed = re.findall(r'\["%s", ([0-9.]+), ([0-9.]+)\]' % LAYER, match.group(0))
            ruled = re.findall(r'\["%s", ([0-9.]+), ([0-9.]+)\]' % LAYER, new_block)
            differ = [f"({a[0]}, {a[1]}) where the rule gives ({b[0]}, {b[1]})"
                      for a, b in zip(listed, ruled) if a != b]
            sys.exit(f"bumps: FAIL {toml} holds {len(listed)} points, the rule {len(ruled)} ({counts}); "
                     f"{len(differ)} of them differ: " + "; ".join(differ[:4]))
        print(f"bumps: PASS {toml} holds the points of {base_def} ({counts})")
        return
    open(toml, "w").write(text[:match.start()] + new_block + text[match.end():])
    print(f"bumps: wrote {toml} ({counts})")


if __name__ == "__main__":
    main(sys.argv[1:])
