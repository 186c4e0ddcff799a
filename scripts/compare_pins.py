#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEPT_EDGES = ("south", "west", "east")
EDGES = KEPT_EDGES + ("north",)
FAIL_LINES_SHOWN = 40
TOKEN = re.compile(r"\(|\)|[^\s()]+")

# Pin shapes turn with the pin's orientation about its placement point, as in the LEF/DEF reference.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.supply = False
        self.ports = []

    def port(self):
        if not self.ports:
            self.ports.append({"shapes": [], "place": None})
        return self.ports[-1]

    def placed(self):
        return bool(self.ports) and all(port["place"] and port["shapes"] for port in self.ports)

    def box(self):
        xs, ys = [], []
        for port in self.ports:
            _, x, y, orient = port["place"]
            turn = ORIENTATIONS[orient]
            for _, _, points in port["shapes"]:
                for px, py in points:
                    tx, ty = turn(px, py)
                    xs.append(x + tx)
                    ys.append(y + ty)
        return min(xs), min(ys), max(xs), max(ys)

    def geometry(self):
        return [(tuple(port["shapes"]), port["place"][3]) for port in self.ports]

    def locations(self):
        return [port["place"][1:3] for port in self.ports]

    def layers(self):
        return "/".join(sorted({shape[0] for port in self.ports for shape in port["shapes"]}))


# READING
class Tokens:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise DefError(f"{self.path}: PINS section ends inside a pin")
        item = self.items[self.index]
        self.index += 1
        return item

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][0]

    def number(self):
        line, text = self.take()
        if not re.fullmatch(r"-?\d+", text):
            raise DefError(f"{self.path}:{line}: unparsed PINS line, '{text}' is not a coordinate")
        return int(text)

    def point(self):
        line, text = self.take()
        if text != "(":
            raise DefError(f"{self.path}:{line}: unparsed PINS line, point expected at '{text}'")
        point = (self.number(), self.number())
        line, text = self.take()
        if text != ")":
            raise DefError(f"{self.path}:{line}: unparsed PINS line, ')' expected at '{text}'")
        return point


def statement_tokens(lines, start):
    items = []
    for offset, line in enumerate(lines):
        items.extend((start + offset, token) for token in TOKEN.findall(line))
    return items


def layer_options(tokens):
    while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        tokens.take()
        tokens.number()


def parse_pins(items, path, source_lines):
    tokens = Tokens(items, path)
    pins = {}
    while tokens.peek() is not None:
        line, text = tokens.take()
        if text != "-":
            raise DefError(f"{path}:{line}: unparsed PINS line: {source_lines[line].strip()}")
        line, name = tokens.take()
        pin = Pin(name, line)
        if name in pins:
            raise DefError(f"{path}:{line}: pin {name} appears twice")
        pins[name] = pin
        while True:
            line, text = tokens.take()
            if text == ";":
                break
            if text != "+":
                raise DefError(f"{path}:{line}: unparsed PINS line: {source_lines[line].strip()}")
            line, keyword = tokens.take()
            if keyword in ("NET", "DIRECTION"):
                tokens.take()
            elif keyword == "USE":
                pin.supply |= tokens.take()[1] in ("POWER", "GROUND")
            elif keyword == "SPECIAL":
                pin.supply = True
            elif keyword == "PORT":
                pin.ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                layer = tokens.take()[1]
                layer_options(tokens)
                pin.port()["shapes"].append((layer, "rect", (tokens.point(), tokens.point())))
            elif keyword == "POLYGON":
                layer = tokens.take()[1]
                layer_options(tokens)
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point())
                pin.port()["shapes"].append((layer, "polygon", tuple(points)))
            elif keyword == "VIA":
                via = tokens.take()[1]
                layer_options(tokens)
                pin.port()["shapes"].append((via, "via", (tokens.point(),)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y = tokens.point()
                orient = tokens.take()[1]
                if orient not in ORIENTATIONS:
                    raise DefError(f"{path}:{line}: unparsed PINS line, orientation '{orient}'")
                pin.port()["place"] = (keyword, x, y, orient)
            else:
                raise DefError(f"{path}:{line}: unparsed PINS line: {source_lines[line].strip()}")
    return pins


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"no file {path}")
    design = units = die = None
    declared = None
    section = None
    source_lines = {}
    with path.open() as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if section is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                section.append(line)
                source_lines[number] = line
                continue
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) < 4 or len(values) % 2:
                    raise DefError(f"{path}:{number}: DIEAREA not understood: {line.strip()}")
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                section = []
                start = number + 1
        else:
            if section is not None:
                raise DefError(f"{path}: PINS section has no END PINS")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if section is None:
        raise DefError(f"{path}: no PINS section")
    pins = parse_pins(statement_tokens(section, start), path, source_lines)
    if not pins:
        raise DefError(f"{path}: PINS section is empty")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    for pin in pins.values():
        if not pin.supply and not pin.placed():
            raise DefError(f"{path}:{pin.line}: pin {pin.name} has no placed shape")
    return design, units or 1000, die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = pin.box()
    gaps = {"south": y0 - die[1], "west": x0 - die[0], "east": die[2] - x1, "north": die[3] - y1}
    return min(EDGES, key=lambda edge: gaps[edge])


# COMPARISON
def compare(base_path, revision_path):
    base_design, base_units, base_die, base_pins = read_def(base_path)
    revision_design, revision_units, revision_die, revision_pins = read_def(revision_path)
    fails = []
    if base_design != revision_design:
        fails.append(f"the base holds {base_design} and the revision {revision_design}")
    if base_units != revision_units:
        return [f"the base has {base_units} units a micron and the revision {revision_units}"], None
    for index, edge in ((0, "west"), (1, "south"), (2, "east")):
        if base_die[index] != revision_die[index]:
            fails.append(f"the die's {edge} edge moved from {base_die[index]} to {revision_die[index]}")
    drop = base_die[3] - revision_die[3]

    def micron(value):
        return f"{value / base_units:.3f}"

    def where(pin):
        return " ".join(f"({micron(x)}, {micron(y)})" for x, y in pin.locations())

    counts = dict.fromkeys(EDGES, 0)
    supplies = 0
    north = {"base": [], "revision": []}
    for name in sorted(base_pins.keys() - revision_pins.keys()):
        fails.append(f"pin {name} removed")
    for name in sorted(revision_pins.keys() - base_pins.keys()):
        fails.append(f"pin {name} added")
    for name in sorted(base_pins.keys() & revision_pins.keys()):
        base, revision = base_pins[name], revision_pins[name]
        if base.supply or revision.supply:
            if base.supply != revision.supply:
                fails.append(f"pin {name} is a supply pin in one file only")
            supplies += 1
            continue
        edge = edge_of(base, base_die)
        revision_edge = edge_of(revision, revision_die)
        if edge != revision_edge:
            fails.append(f"pin {name} moved from the {edge} edge to the {revision_edge} edge")
            continue
        counts[edge] += 1
        if edge in KEPT_EDGES:
            if base.geometry() != revision.geometry() or base.locations() != revision.locations():
                fails.append(f"pin {name} on the {edge} edge changed: {base.layers()} at {where(base)} "
                             f"became {revision.layers()} at {where(revision)}")
            continue
        north["base"].append((base.locations()[0][0], name))
        north["revision"].append((revision.locations()[0][0], name))
        if base.geometry() != revision.geometry():
            fails.append(f"north pin {name} changed layer or shape: {base.layers()} became {revision.layers()}")
        moved = [(x, y - drop) for x, y in base.locations()]
        if moved != revision.locations():
            if [x for x, _ in base.locations()] != [x for x, _ in revision.locations()]:
                fails.append(f"north pin {name} moved along the edge: {where(base)} became {where(revision)}")
            else:
                step = base.locations()[0][1] - revision.locations()[0][1]
                fails.append(f"north pin {name} moved down by {micron(step)} um, not by the height change of "
                             f"{micron(drop)} um: {where(base)} became {where(revision)}")

    base_order = [name for _, name in sorted(north["base"])]
    revision_order = [name for _, name in sorted(north["revision"])]
    for position, (before, after) in enumerate(zip(base_order, revision_order)):
        if before != after:
            fails.append(f"north pin order changed at position {position}: {before} in the base, "
                         f"{after} in the revision")
            break

    summary = (f"{sum(counts.values())} signal pins: south {counts['south']}, west {counts['west']}, "
               f"east {counts['east']} unchanged, north {counts['north']} in order and moved down by "
               f"{micron(drop)} um; supply pins present in both: {supplies}, their straps not compared")
    return fails, (base_design, summary)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a base DEF and a revision DEF of one level.")
    parser.add_argument("base")
    parser.add_argument("revision")
    arguments = parser.parse_args()
    try:
        fails, result = compare(arguments.base, arguments.revision)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL pins: {error}")
        return 1
    if fails:
        for line in fails[:FAIL_LINES_SHOWN]:
            print(f"FAIL pins: {line}")
        if len(fails) > FAIL_LINES_SHOWN:
            print(f"FAIL pins: {len(fails) - FAIL_LINES_SHOWN} more differences")
        print(f"FAIL pins of {arguments.revision} against {arguments.base}: differences: {len(fails)}")
        return 1
    design, summary = result
    print(f"PASS pins of {design}, {arguments.revision} against {arguments.base}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
