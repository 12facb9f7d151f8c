#!/usr/bin/env python3
"""End-of-line keep-out at the boundary pins of an abstract.

    python3 scripts/check_pin_keepout.py TECH.lef ABSTRACT.lef [ABSTRACT.lef ...] [--notch FX,FY]
        [--rooms FILE] [--reach UM]

A wire from outside that lands on a boundary pin end-on, along the pin's
long side, ends inside the pin, and the metal of its net then ends where
the pin ends inward. The kit's technology file gives each routing layer an
end-of-line keep-out (LEF58_EOLKEEPOUT: end-of-line width, then the
extensions backward, to each side and forward): for an end narrower than
that width, the region from the backward extension behind the end to the
forward extension past it, widened by the side extension on both sides,
must hold no other metal; with CORNERONLY, no corner of other metal. An
abstract shows the macro's metal as obstructions, so each boundary pin's
region is held against every obstruction of the pin's layer (merged into
polygons as a router merges them) and the other pins' shapes: a corner
strictly inside the region is a fault, and with a rule without CORNERONLY
any overlap is.

A pin is a boundary pin where one of its shapes ends, along its long side,
at the die's edge or at a room that outside wires come from, or within
--reach of them: the strip of that depth beyond the end leaves the SIZE
rectangle or enters a room. Rooms are a notch at the top right that starts
at the fractions FX,FY of the width and height (--notch), as the tile's
floorplan draws it, and boxes listed in a file (--rooms: x1 y1 x2 y2 in um
on each line), such as the serializers' rooms of the top. The end
that the wire comes from is that one; the shape's other end is where the
region is drawn. A pin whose end is as wide as the rule's end-of-line width
or wider gives no end of line and is counted as such. The layout flow keeps
the same regions free (flow/pin_keepout.tcl).
"""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SCALE = 100000          # integer units of 10 fm: every LEF value here is exact in them
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class CannotRead(Exception):
    pass


def units(text, where):
    try:
        value = Decimal(text) * SCALE
    except InvalidOperation:
        raise CannotRead(f"{where}: {text} is not a number")
    if value != value.to_integral_value():
        raise CannotRead(f"{where}: {text} is finer than the check's grid")
    return int(value)


def um(value):
    return f"{Decimal(value) / SCALE:.5f}".rstrip("0").rstrip(".") if value % 1000 else f"{value / SCALE:.3f}"


# TECHNOLOGY FILE
def read_rules(path):
    """{layer: [(eol_width, backward, side, forward, corner_only)]} for routing layers"""
    text = open(path).read()
    rules = {}
    routing = set()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        layer, body = match.group(1), match.group(2)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            routing.add(layer)
        for prop in re.finditer(r'PROPERTY\s+LEF58_EOLKEEPOUT\s+"([^"]*)"\s*;', body, re.S):
            for statement in prop.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                where = f"{path}: {layer} LEF58_EOLKEEPOUT"
                if words[0] != "EOLKEEPOUT" or len(words) < 6 or words[2] != "EXTENSION":
                    raise CannotRead(f"{where}: unread rule '{' '.join(words)}'")
                rest = words[6:]
                corner_only = False
                if rest[:1] == ["CORNERONLY"]:
                    corner_only = True
                    rest = rest[1:]
                if rest:
                    raise CannotRead(f"{where}: unread words '{' '.join(rest)}'")
                rules.setdefault(layer, []).append(
                    (units(words[1], where), units(words[3], where), units(words[4], where),
                     units(words[5], where), corner_only))
        if "LEF58_EOLKEEPOUT" in body and layer not in rules:
            raise CannotRead(f"{path}: {layer}: LEF58_EOLKEEPOUT found but not read")
    if not rules:
        raise CannotRead(f"{path}: no LEF58_EOLKEEPOUT rule on any layer")
    return rules, routing


# ABSTRACT
def read_abstract(path):
    """(name, (width, height), {pin: [(layer, box)]}, {layer: [box]})"""
    tokens = TOKEN.findall(re.sub(r"#[^\n]*", "", open(path).read()))
    macros = []
    index = 0

    def statement():
        nonlocal index
        words = []
        while index < len(tokens) and tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        size = None
        pins, obstructions = {}, {}
        while index < len(tokens):
            word = tokens[index]
            if word == "END" and tokens[index + 1] == name:
                index += 2
                break
            if word == "SIZE":
                words = statement()
                if len(words) != 4 or words[2] != "BY":
                    raise CannotRead(f"{path}: {name}: unread SIZE {' '.join(words)}")
                size = (units(words[1], path), units(words[3], path))
            elif word == "PIN":
                pin = tokens[index + 1]
                index += 2
                shapes = pins.setdefault(pin, [])
                layer = None
                while not (tokens[index] == "END" and tokens[index + 1] == pin):
                    if tokens[index] in ("PORT", "END"):
                        index += 1
                        continue
                    words = statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        shapes.append((layer, box_of(words, f"{path}: {pin}")))
                    elif words[0] == "POLYGON" or words[0] == "VIA":
                        raise CannotRead(f"{path}: {pin}: {words[0]} is not read")
                index += 2
            elif word == "OBS":
                index += 1
                layer = None
                while tokens[index] != "END":
                    words = statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        obstructions.setdefault(layer, []).append(box_of(words, f"{path}: OBS"))
                    else:
                        raise CannotRead(f"{path}: OBS: unread statement {' '.join(words)}")
                index += 1
            else:
                statement()
        macros.append((name, size, pins, obstructions))
    if len(macros) != 1 or macros[0][1] is None or not macros[0][2]:
        raise CannotRead(f"{path}: one macro with a SIZE and pins is expected, found {len(macros)}")
    return macros[0]


def box_of(words, where):
    if len(words) != 5:
        raise CannotRead(f"{where}: unread RECT {' '.join(words)}")
    x1, y1, x2, y2 = (units(word, where) for word in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# GEOMETRY
def landing_sides(box, size, rooms, reach):
    """Sides that a wire from outside comes from: where the strip of depth reach beyond an end of the
    shape, along its long side, leaves the die or enters a room"""
    x1, y1, x2, y2 = box
    width, height = size

    def lands(strip):
        a1, b1, a2, b2 = strip
        return a1 < 0 or b1 < 0 or a2 > width or b2 > height or any(overlaps(strip, room) for room in rooms)

    sides = []
    if y2 - y1 > x2 - x1:
        if lands((x1, y1 - reach, x2, y1)):
            sides.append("south")
        if lands((x1, y2, x2, y2 + reach)):
            sides.append("north")
    elif x2 - x1 > y2 - y1:
        if lands((x1 - reach, y1, x1, y2)):
            sides.append("west")
        if lands((x2, y1, x2 + reach, y2)):
            sides.append("east")
    return sides


def keepout(box, side, rule):
    """(end width, region) of the end facing away from side, or None where the end is too wide"""
    eol_width, backward, extension, forward, _ = rule
    x1, y1, x2, y2 = box
    if side == "south":        # wire runs north, its end at the top of the pin
        width, region = x2 - x1, (x1 - extension, y2 - backward, x2 + extension, y2 + forward)
    elif side == "north":
        width, region = x2 - x1, (x1 - extension, y1 - forward, x2 + extension, y1 + backward)
    elif side == "west":
        width, region = y2 - y1, (x2 - backward, y1 - extension, x2 + forward, y2 + extension)
    else:
        width, region = y2 - y1, (x1 - forward, y1 - extension, x1 + backward, y2 + extension)
    return None if width >= eol_width else region


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def strictly_inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def corners_inside(boxes, region):
    """Corners of the union of boxes that lie strictly inside region"""
    near = [box for box in boxes if box[0] <= region[2] and region[0] <= box[2]
            and box[1] <= region[3] and region[1] <= box[3]]
    xs = sorted({value for box in near for value in (box[0], box[2])})
    ys = sorted({value for box in near for value in (box[1], box[3])})
    found = []
    for x in xs:
        for y in ys:
            if not strictly_inside((x, y), region):
                continue
            # Coverage of the four quadrants around the point, half a unit off
            quadrants = []
            for dx, dy in ((1, 1), (-1, 1), (-1, -1), (1, -1)):
                px, py = 2 * x + dx, 2 * y + dy
                quadrants.append(any(2 * b[0] < px < 2 * b[2] and 2 * b[1] < py < 2 * b[3] for b in near))
            covered = sum(quadrants)
            if covered in (1, 3) or (covered == 2 and quadrants[0] == quadrants[2]):
                found.append((x, y))
    return found


def check(rules, path, notch_fraction, room_boxes, reach):
    name, size, pins, obstructions = read_abstract(path)
    notch = tuple(int(Decimal(fraction) * length) for fraction, length in zip(notch_fraction, size))
    rooms = list(room_boxes)
    if notch[0] < size[0] and notch[1] < size[1]:
        rooms.append((notch[0], notch[1], size[0], size[1]))
    faults = []
    boundary = wide = inner = 0
    no_rule = set()
    for pin in sorted(pins, key=natural):
        sides_found = False
        for layer, box in pins[pin]:
            sides = landing_sides(box, size, rooms, reach)
            if not sides:
                continue
            sides_found = True
            if layer not in rules:
                no_rule.add(layer)
                continue
            others = list(obstructions.get(layer, []))
            others += [other for other_pin, shapes in pins.items() if other_pin != pin
                       for other_layer, other in shapes if other_layer == layer]
            for side in sides:
                for rule in rules[layer]:
                    region = keepout(box, side, rule)
                    if region is None:
                        wide += 1
                        continue
                    if rule[4]:
                        hits = [f"corner at ({um(x)}, {um(y)})" for x, y in corners_inside(others, region)]
                    else:
                        hits = [f"obstruction {' '.join(um(v) for v in other)}" for other in others
                                if overlaps(other, region)]
                    if hits:
                        faults.append(f"{name} {pin} {layer} from the {side}: {len(hits)} in its keep-out "
                                      f"{' '.join(um(v) for v in region)}: {', '.join(hits[:3])}")
        if sides_found:
            boundary += 1
        else:
            inner += 1
    return name, boundary, inner, wide, no_rule, faults


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tech", help="the kit's technology LEF")
    parser.add_argument("abstracts", nargs="+")
    parser.add_argument("--notch", default="1,1",
                        help="FX,FY: the notch at the top right starts at these fractions of width and height")
    parser.add_argument("--rooms", help="a file of boxes that outside wires come from, x1 y1 x2 y2 in um a line")
    parser.add_argument("--reach", default="0",
                        help="um: a pin end this near the outline, along the pin, is landed on from there")
    options = parser.parse_args()
    reach = units(options.reach, "--reach")
    notch = options.notch.split(",")
    if len(notch) != 2:
        raise CannotRead(f"--notch {options.notch}: two fractions are expected")
    rooms = []
    if options.rooms:
        for number, line in enumerate(open(options.rooms), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise CannotRead(f"{options.rooms}:{number}: four numbers are expected")
            rooms.append(tuple(units(word, f"{options.rooms}:{number}") for word in words))
        if not rooms:
            raise CannotRead(f"{options.rooms}: no room")
    rules, _ = read_rules(options.tech)
    for layer in sorted(rules):
        for eol_width, backward, side, forward, corner_only in rules[layer]:
            print(f"rule: {layer} end narrower than {um(eol_width)} um: {um(backward)} behind, {um(side)} "
                  f"to each side, {um(forward)} past{', corners only' if corner_only else ''}")
    passed = failed = 0
    for path in options.abstracts:
        name, boundary, inner, wide, no_rule, faults = check(rules, path, notch, rooms, reach)
        for fault in faults:
            print(f"CHECK FAIL: {path}: {fault}")
        print(f"pin keep-out: {path} {name}: {boundary} boundary pins, {len(faults)} with metal in the "
              f"keep-out of a wire landing end-on; {wide} pin ends too wide for an end of line"
              + (f"; {inner} pins off the outline" if inner else "")
              + (f"; no rule on {', '.join(sorted(no_rule))}" if no_rule else ""))
        if boundary == 0:
            print(f"CHECK FAIL: {path}: no boundary pin found")
            failed += 1
        elif faults:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRead, OSError, UnicodeDecodeError, IndexError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
