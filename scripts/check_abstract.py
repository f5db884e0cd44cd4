"""The abstract LEF against the final layout's DEF: die size, every port with its shapes, obstructions on every routing layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)(.*?)(?=\bNEW\b|;|$)", re.S)


class CannotRun(Exception):
    pass


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        raise CannotRun(f"the DEF has no {name} section")
    return found.group(1)


def transform(x, y, orient):
    """A pin shape's offset turned as DEF's orientation turns it."""
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orient]


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} gives no units or die area")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(corners) != 2:
        raise CannotRun(f"{path}: the die is not a rectangle")

    pins = {}
    directions = {}
    for statement in section(text, "PINS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        if re.search(r"\+\s+(POLYGON|VIA)\b", statement):
            raise CannotRun(f"pin {name.group(1)} has a polygon or via shape")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        directions[name.group(1)] = direction.group(1) if direction else None
        shapes = []
        ports = re.split(r"\+\s+PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\w+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layers and not placed:
                raise CannotRun(f"pin {name.group(1)} is not placed")
            for layer, *offsets in layers:
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                a = transform(int(offsets[0]), int(offsets[1]), orient)
                b = transform(int(offsets[2]), int(offsets[3]), orient)
                shapes.append((layer, (min(a[0], b[0]) + x, min(a[1], b[1]) + y, max(a[0], b[0]) + x, max(a[1], b[1]) + y)))
        pins[name.group(1)] = shapes

    # Wiring extent of each layer, from the points of every route
    extents = {}
    for name in ("SPECIALNETS", "NETS"):
        for layer, body in ROUTE.findall(section(text, name)):
            body = re.sub(r"\bRECT\s*\([^)]*\)", "", body)
            x = y = None
            for px, py in POINT.findall(body):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                low_x, low_y, high_x, high_y = extents.get(layer, (x, y, x, y))
                extents[layer] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    for shapes in pins.values():
        for layer, (x1, y1, x2, y2) in shapes:
            low_x, low_y, high_x, high_y = extents.get(layer, (x1, y1, x2, y2))
            extents[layer] = (min(low_x, x1), min(low_y, y1), max(high_x, x2), max(high_y, y2))
    return scale, corners, pins, directions, extents


def read_lef(path, scale):
    """Size, origin, pins (with the count of their PIN statements) and obstructions, in DEF units."""
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).replace(";", " ; ").split()
    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise CannotRun(f"{path} holds {len(macros)} macros, not one")

    def units(value):
        return round(float(value) * scale)

    size = None
    origin = (0, 0)
    pins = defaultdict(list)
    counts = Counter()
    directions = {}
    obstructions = defaultdict(list)
    position = macros[0] + 2
    pin = None
    block = None
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "SIZE":
            size = (units(tokens[position + 1]), units(tokens[position + 3]))
            position += 4
        elif token == "ORIGIN":
            origin = (units(tokens[position + 1]), units(tokens[position + 2]))
            position += 3
        elif token == "PIN":
            pin = tokens[position + 1]
            counts[pin] += 1
            block = "pin"
            position += 2
        elif token == "DIRECTION" and block == "pin":
            directions[pin] = tokens[position + 1]
            position += 2
        elif token == "OBS":
            block = "obs"
            position += 1
        elif token == "LAYER":
            layer = tokens[position + 1]
            position += 2
        elif token == "RECT":
            if tokens[position + 1] == "MASK":
                position += 2
            x1, y1, x2, y2 = (units(value) for value in tokens[position + 1:position + 5])
            shape = (layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            (pins[pin] if block == "pin" else obstructions[layer]).append(shape if block == "pin" else shape[1])
            position += 5
        elif token in ("POLYGON", "VIA") and block in ("pin", "obs"):
            raise CannotRun(f"{path}: a {token} shape in {pin if block == 'pin' else 'the obstructions'}")
        elif token == "END" and tokens[position + 1] in (pin, "PORT"):
            if tokens[position + 1] == pin:
                block = None
            position += 2
        elif token == "END" and block == "obs":
            block = None
            position += 1
        else:
            position += 1
    if size is None:
        raise CannotRun(f"{path} gives no SIZE")
    return size, origin, pins, counts, directions, obstructions


def covered(box, rectangles):
    """Whether the rectangles together cover the box."""
    x1, y1, x2, y2 = box
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rectangles]
    clipped = [rectangle for rectangle in clipped if rectangle[0] < rectangle[2] and rectangle[1] < rectangle[3]]
    xs = sorted({x1, x2, *(value for rectangle in clipped for value in (rectangle[0], rectangle[2]))})
    ys = sorted({y1, y2, *(value for rectangle in clipped for value in (rectangle[1], rectangle[3]))})
    if x1 == x2 or y1 == y2:
        return any(a <= x1 <= c and b <= y1 <= d and a <= x2 <= c and b <= y2 <= d for a, b, c, d in rectangles)
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(a <= middle[0] <= c and b <= middle[1] <= d for a, b, c, d in clipped):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("layout", type=Path, help="the final DEF")
    arguments = parser.parse_args()
    try:
        for path in (arguments.abstract, arguments.layout):
            if not path.is_file():
                raise CannotRun(f"{path} does not exist")
        scale, corners, layout_pins, layout_directions, extents = read_def(arguments.layout)
        size, origin, abstract_pins, counts, abstract_directions, obstructions = read_lef(arguments.abstract, scale)
    except CannotRun as error:
        print(f"cannot run: {error}")
        sys.exit(2)

    def um(value):
        return f"{value / scale:.3f}"

    def shapes_text(shapes):
        return ", ".join(f"{layer} ({' '.join(um(value) for value in box)})" for layer, box in shapes)

    problems = []
    die = (corners[1][0] - corners[0][0], corners[1][1] - corners[0][1])
    print(f"abstract: {arguments.abstract}")
    print(f"layout: {arguments.layout}")
    print(f"die {um(die[0])} x {um(die[1])} um, abstract {um(size[0])} x {um(size[1])} um")
    if size != die:
        problems.append("die size differs")

    # The abstract's coordinates count from its origin, which sits on the die's lower-left corner.
    shift = (corners[0][0] + origin[0], corners[0][1] + origin[1])
    mismatches = 0
    for name, shapes in sorted(layout_pins.items()):
        found = sorted((layer, (x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1]))
                       for layer, (x1, y1, x2, y2) in abstract_pins.get(name, []))
        expected = sorted(shapes)
        if counts[name] != 1:
            message = f"{name}: {counts[name]} PIN statements in the abstract"
        elif [layer for layer, _ in found] != [layer for layer, _ in expected] or any(
                max(abs(a - b) for a, b in zip(left, right)) > 1 for (_, left), (_, right) in zip(found, expected)):
            message = f"{name}: {shapes_text(expected)} in the layout, {shapes_text(found)} in the abstract"
        elif layout_directions[name] != abstract_directions.get(name):
            message = f"{name}: direction {layout_directions[name]} in the layout, {abstract_directions.get(name)} in the abstract"
        else:
            continue
        mismatches += 1
        if mismatches <= 20:
            print(f"  {message}")
    for name in sorted(set(abstract_pins) - set(layout_pins)):
        mismatches += 1
        print(f"  {name}: in the abstract only")
    print(f"ports {len(layout_pins)} in the layout, {sum(counts.values())} PIN statements in the abstract")
    print(f"port_mismatches {mismatches}")

    uncovered = 0
    print("routing layers of the layout (wires, vias and pins), and the abstract's obstructions there:")
    for layer in sorted(extents, key=lambda name: (len(name), name)):
        x1, y1, x2, y2 = extents[layer]
        box = (x1 - shift[0], y1 - shift[1], x2 - shift[0], y2 - shift[1])
        ok = covered(box, obstructions.get(layer, []))
        uncovered += not ok
        print(f"  {layer:4} used over x {um(box[0])} to {um(box[2])}, y {um(box[1])} to {um(box[3])} um: "
              f"{len(obstructions.get(layer, []))} obstructions, {'covered' if ok else 'NOT covered'}")
    print(f"layers_uncovered {uncovered}")

    if problems or mismatches or uncovered:
        for problem in problems:
            print(f"  {problem}")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
