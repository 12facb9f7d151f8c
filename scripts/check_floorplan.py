#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

UTILIZATION_BAND = 2.0       # points either side of the planned placed utilization
CHAIN_SPREAD_PCT = 5.0       # longest against shortest chain of a tile
CHANNEL_MAX_UM = 12.0
SIGNAL_TOP_LAYER = {"tile": 6, "top": 7}
SUPPLY_TOP_LAYER = {"tile": 6, "top": 9}
TILE_ORIENTS = {0: "N", 1: "FN", 2: "N", 3: "FN", 4: "FS", 5: "S", 6: "FS", 7: "S"}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
                "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class CannotRead(Exception):
    pass


failures = []


def fail(what, where):
    failures.append(f"{what}: {where}")
    print(f"FAIL {what}: {where}")


def note(text):
    print(f"  {text}")


# GEOMETRY

def overlaps(box, other):
    """True where two boxes share area; touching edges do not count."""
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def inside(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


def transform(box, origin, orient, size):
    """A box in a cell's or pin's frame, placed at origin with DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    elif orient == "W":
        corners = [(height - y1, x1), (height - y2, x2)]
    elif orient == "E":
        corners = [(y1, width - x1), (y2, width - x2)]
    elif orient == "FW":
        corners = [(y1, x1), (y2, x2)]
    elif orient == "FE":
        corners = [(height - y1, width - x1), (height - y2, width - x2)]
    else:
        raise CannotRead(f"orientation {orient}")
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def um(value, dbu):
    return value / dbu


def box_um(box, dbu):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*(value / dbu for value in box))


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.size = (0.0, 0.0)
        self.pins = {}          # name: (direction, use)


def read_lef(path, macros, layers, sites):
    if not os.path.isfile(path):
        raise CannotRead(f"no LEF file {path}")
    macro = None
    pin = None
    layer = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None and key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None and key == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1], "width": None, "type": None}
            elif layer is not None:
                if key == "TYPE" and layer["type"] is None:
                    layer["type"] = words[1]
                elif key == "WIDTH" and layer["width"] is None and len(words) >= 2:
                    layer["width"] = float(words[1])
                elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layers[layer["name"]] = layer
                    layer = None
            elif macro is None and key == "SITE" and len(words) == 2:
                sites.setdefault(words[1], None)
                site = words[1]
                for inner in lef:
                    inner_words = inner.split()
                    if inner_words[:1] == ["SIZE"]:
                        sites[site] = (float(inner_words[1]), float(inner_words[3]))
                    if inner_words[:2] == ["END", site]:
                        break
            elif macro is not None:
                if pin is not None:
                    if key == "DIRECTION":
                        macro.pins[pin] = (words[1], macro.pins[pin][1])
                    elif key == "USE":
                        macro.pins[pin] = (macro.pins[pin][0], words[1])
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                elif key == "CLASS":
                    macro.cls = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ("INPUT", "SIGNAL")
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None


# DEF

class Design:
    def __init__(self):
        self.name = ""
        self.dbu = None
        self.die = None
        self.rows = []            # (name, box)
        self.vias = {}            # name: [(layer, box)]
        self.components = {}      # name: (master, status, origin, orient)
        self.pins = {}            # name: {"net", "use", "direction", "shapes": [(layer, box)]}
        self.nets = {}            # name: [(instance or "PIN", pin)]
        self.shapes = []          # (net, layer, box, kind) of special and regular wiring


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES"}
PARSED_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
HEADER_KEYS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
               "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


def statements(path):
    """(line, tokens) of every statement, each ended by ';', with sections
    opened and closed as statements of their own."""
    tokens = []
    first = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                yield number, words
                continue
            for word in words:
                if first is None:
                    first = number
                if word == ";":
                    yield first, tokens
                    tokens = []
                    first = None
                else:
                    tokens.append(word)
    if tokens:
        raise CannotRead(f"line {first}: statement without ';' at the end of the file")


def points(tokens, start, previous=None):
    """Points '( x y [ext] )' from tokens[start], with '*' repeating the last
    value; returns the points and the index after them."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) not in (2, 3):
            raise CannotRead(f"point {' '.join(tokens[index:end + 1])}")
        last = found[-1] if found else previous
        if last is None and "*" in values[:2]:
            raise CannotRead(f"point {' '.join(tokens[index:end + 1])} repeats no earlier point")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        found.append((x, y))
        index = end + 1
    return found, index


# A statement that is not understood stops the check, which then fails:
# anything the check cannot read could hide a miss.
def read_def(path, technology):
    if not os.path.isfile(path):
        raise CannotRead(f"no DEF file {path}")
    design = Design()
    section = None
    for line, tokens in statements(path):
        where = f"{path}:{line}"
        key = tokens[0]
        if key == "END":
            if len(tokens) < 2:
                raise CannotRead(f"{where}: END without a name")
            if tokens[1] == "DESIGN":
                section = "done"
            elif tokens[1] != section:
                raise CannotRead(f"{where}: END {tokens[1]} inside {section}")
            else:
                section = None
            continue
        if section in SKIPPED_SECTIONS:
            continue
        if section is not None:
            if key != "-":
                raise CannotRead(f"{where}: not understood in {section}: {' '.join(tokens[:6])}")
            try:
                SECTION_READERS[section](design, tokens, technology)
            except (CannotRead, ValueError, IndexError) as error:
                raise CannotRead(f"{where}: not understood in {section} ({error}): {' '.join(tokens[:8])}")
            continue
        if key in PARSED_SECTIONS or key in SKIPPED_SECTIONS:
            section = key
        elif key == "DESIGN":
            design.name = tokens[1]
        elif key == "UNITS":
            design.dbu = int(tokens[3])
        elif key == "DIEAREA":
            corners, _ = points(tokens, 1)
            if len(corners) != 2:
                raise CannotRead(f"{where}: the die is not a rectangle")
            design.die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif key == "ROW":
            read_row(design, tokens, technology, where)
        elif key not in HEADER_KEYS:
            raise CannotRead(f"{where}: not understood: {' '.join(tokens[:6])}")
    if section != "done":
        raise CannotRead(f"{path}: no END DESIGN")
    if design.dbu is None or design.die is None:
        raise CannotRead(f"{path}: no UNITS or DIEAREA")
    return design


def read_row(design, tokens, technology, where):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    site = technology["sites"].get(tokens[2])
    if site is None or design.dbu is None:
        raise CannotRead(f"{where}: row on unknown site {tokens[2]}")
    x, y = int(tokens[3]), int(tokens[4])
    count_x, count_y = int(tokens[7]), int(tokens[9])
    step_x = int(tokens[11]) if len(tokens) > 11 else 0
    step_y = int(tokens[12]) if len(tokens) > 12 else 0
    width = round(site[0] * design.dbu)
    height = round(site[1] * design.dbu)
    box = (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
    design.rows.append((tokens[1], box))


def read_via(design, tokens, technology):
    name = tokens[1]
    rects = []
    rule = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CannotRead(f"via {name}: {tokens[index]}")
        word = tokens[index + 1]
        if word == "RECT":
            layer = tokens[index + 2]
            corners, index = points(tokens, index + 3)
            rects.append((layer, (corners[0][0], corners[0][1], corners[1][0], corners[1][1])))
        elif word in ("VIARULE", "PATTERN"):
            rule[word] = tokens[index + 2]
            index += 3
        elif word in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            rule[word] = [int(value) for value in tokens[index + 2:index + 4]]
            index += 4
        elif word in ("ENCLOSURE", "OFFSET"):
            rule[word] = [int(value) for value in tokens[index + 2:index + 6]]
            index += 6
        elif word == "LAYERS":
            rule[word] = tokens[index + 2:index + 5]
            index += 5
        else:
            raise CannotRead(f"via {name}: + {word}")
    if "VIARULE" in rule:
        rows, columns = rule.get("ROWCOL", [1, 1])
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = rule["LAYERS"]
        enclosure = rule["ENCLOSURE"]
        origin = rule.get("ORIGIN", [0, 0])
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        for layer, extra_x, extra_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            centre_x = origin[0] + shift_x
            centre_y = origin[1] + shift_y
            rects.append((layer, (centre_x - width // 2 - extra_x, centre_y - height // 2 - extra_y,
                                  centre_x + width // 2 + extra_x, centre_y + height // 2 + extra_y)))
    design.vias[name] = rects


def read_component(design, tokens, technology):
    name, master = tokens[1], tokens[2]
    status, origin, orient = "UNPLACED", None, "N"
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise CannotRead(f"component {name}: {tokens[index]}")
        word = tokens[index + 1]
        if word in ("PLACED", "FIXED", "COVER"):
            corners, index = points(tokens, index + 2)
            status, origin, orient = word, corners[0], tokens[index]
            index += 1
        elif word == "UNPLACED":
            index += 2
        elif word in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif word == "HALO":
            index += 2
            if tokens[index] == "SOFT":
                index += 1
            index += 4
        else:
            raise CannotRead(f"component {name}: + {word}")
    design.components[name] = (master, status, origin, orient)


def read_pin(design, tokens, technology):
    name = tokens[1]
    pin = {"net": None, "use": "SIGNAL", "direction": None, "shapes": []}
    port = []
    index = 2

    def close_port(origin, orient):
        for layer, box in port:
            pin["shapes"].append((layer, transform(box, origin, orient, (0, 0))))
        port.clear()

    while index < len(tokens):
        if tokens[index] != "+":
            raise CannotRead(f"pin {name}: {tokens[index]}")
        word = tokens[index + 1]
        if word == "NET":
            pin["net"] = tokens[index + 2]
            index += 3
        elif word == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif word == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif word in ("SPECIAL", "PORT"):
            index += 2
        elif word == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index)
            port.append((layer, (corners[0][0], corners[0][1], corners[1][0], corners[1][1])))
        elif word in ("PLACED", "FIXED", "COVER"):
            corners, index = points(tokens, index + 2)
            close_port(corners[0], tokens[index])
            index += 1
        else:
            raise CannotRead(f"pin {name}: + {word}")
    if port:
        raise CannotRead(f"pin {name}: shapes without a placement")
    design.pins[name] = pin


def read_blockage(design, tokens, technology):
    # Obstructions belong to the floorplan's keep-outs and are not judged here
    if "RECT" not in tokens and "POLYGON" not in tokens:
        raise CannotRead("blockage without a shape")


def wiring(design, net, tokens, index, special, technology):
    """Shapes of routed wiring from tokens[index] (a layer name) up to the next '+'."""
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        index += 1
        if layer not in technology["layers"]:
            raise CannotRead(f"net {net}: layer {layer}")
        width = None
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            width = round(technology["layers"][layer]["width"] * design.dbu)
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                corners, index = points(tokens, index, last)
                for point in corners:
                    if last is not None and width:
                        extension = 0 if special else width // 2
                        x1, x2 = sorted((last[0], point[0]))
                        y1, y2 = sorted((last[1], point[1]))
                        if y1 == y2:
                            box = (x1 - extension, y1 - width // 2, x2 + extension, y1 + width // 2)
                        else:
                            box = (x1 - width // 2, y1 - extension, x1 + width // 2, y2 + extension)
                        design.shapes.append((net, layer, box, "wire"))
                    last = point
            elif word == "RECT":
                corners, index = points(tokens, index + 1)
                box = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                design.shapes.append((net, layer, (last[0] + box[0], last[1] + box[1],
                                                   last[0] + box[2], last[1] + box[3]), "rect"))
            elif word == "MASK":
                index += 2
            elif word in design.vias:
                for via_layer, box in design.vias[word]:
                    design.shapes.append((net, via_layer, (last[0] + box[0], last[1] + box[1],
                                                           last[0] + box[2], last[1] + box[3]), "via"))
                index += 1
                if index < len(tokens) and tokens[index] in ORIENT_NAMES:
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    raise CannotRead(f"net {net}: via array {word}")
            else:
                raise CannotRead(f"net {net}: {word}")
    return index


def read_net(design, tokens, technology, special=False):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index != 3:
            raise CannotRead(f"net {name}: connection {' '.join(tokens[index:end + 1])}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
        if index < len(tokens) - 1 and tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CannotRead(f"net {name}: {tokens[index]}")
        word = tokens[index + 1]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = wiring(design, name, tokens, index + 2, special, technology)
        elif word == "RECT":
            layer = tokens[index + 2]
            corners, index = points(tokens, index + 3)
            design.shapes.append((name, layer, (corners[0][0], corners[0][1], corners[1][0], corners[1][1]), "rect"))
        elif word in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "VOLTAGE",
                      "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY"):
            index += 3
        elif word == "FIXEDBUMP":
            index += 2
        else:
            raise CannotRead(f"net {name}: + {word}")
    if not special:
        design.nets[name] = connections


SECTION_READERS = {
    "VIAS": read_via,
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "BLOCKAGES": read_blockage,
    "SPECIALNETS": lambda design, tokens, technology: read_net(design, tokens, technology, True),
    "NETS": read_net,
}


# SETTINGS OF THE FLOW

def kit_lefs(kit_script):
    if not os.path.isfile(kit_script):
        raise CannotRead(f"no kit settings {kit_script}")
    if "FLOW_HOME" not in os.environ:
        raise CannotRead("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    script = f"source {kit_script}\nputs $kit_tech_lef\nputs [join $kit_cell_lefs \\n]\nputs $kit_sram_lef\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRead(f"{kit_script} does not run in tclsh: {result.stderr.strip()}")
    return result.stdout.split()


def flow_setting(path, name):
    if not os.path.isfile(path):
        raise CannotRead(f"no flow script {path}")
    with open(path) as script:
        values = re.findall(rf"^\s*set\s+{name}\s+(\S+)\s*$", script.read(), re.M)
    if len(values) != 1:
        raise CannotRead(f"{path}: {len(values)} settings of {name}, one expected")
    try:
        return float(values[0])
    except ValueError:
        raise CannotRead(f"{path}: {name} is {values[0]}, not a number")


def check_routing_settings(flow, level):
    scripts = sorted(glob.glob(os.path.join(flow, "*.tcl")) + glob.glob(os.path.join(flow, "..", "*.tcl")))
    settings = []
    for path in scripts:
        with open(path) as script:
            for number, line in enumerate(script, 1):
                if re.match(r"^\s*set_routing_layers\b", line):
                    settings.append((os.path.normpath(path), number, line.strip()))
    if not settings:
        fail("routing layers", f"no set_routing_layers in {flow} or its common scripts, so the layers are not held")
        return
    for path, number, line in settings:
        for kind in ("signal", "clock"):
            match = re.search(rf"-{kind}\s+(\S+)", line)
            if match is None:
                if kind == "signal":
                    fail("routing layers", f"{path}:{number}: no -signal range in '{line}'")
                continue
            ends = match.group(1).split("-")
            numbers = [layer_number(end) for end in ends]
            if len(ends) != 2 or None in numbers:
                fail("routing layers", f"{path}:{number}: -{kind} {match.group(1)} is not a range like M1-M6")
            elif numbers[0] < 1 or numbers[1] > SIGNAL_TOP_LAYER[level]:
                fail("routing layers", f"{path}:{number}: -{kind} {match.group(1)} leaves M1-M{SIGNAL_TOP_LAYER[level]}")
            else:
                note(f"routing layers: -{kind} {match.group(1)} ({path}:{number})")


# CHECKS OF THE PLACED DESIGN

def component_box(design, technology, name):
    master_name, status, origin, orient = design.components[name]
    master = technology["macros"].get(master_name)
    if master is None:
        raise CannotRead(f"component {name}: no LEF for {master_name}")
    if origin is None:
        return None
    size = (round(master.size[0] * design.dbu), round(master.size[1] * design.dbu))
    if orient in ("E", "W", "FE", "FW"):
        size = (size[1], size[0])
    return (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])


def check_unplaced(design):
    unplaced = [name for name, (_, status, _, _) in design.components.items() if status == "UNPLACED"]
    if unplaced:
        fail("placement", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")


def check_layers(design, level):
    signal_top = SIGNAL_TOP_LAYER[level]
    supply_top = SUPPLY_TOP_LAYER[level]
    for name, pin in design.pins.items():
        top = supply_top if pin["use"] in ("POWER", "GROUND") else signal_top
        for layer, box in pin["shapes"]:
            number = layer_number(layer)
            if number is None or number > top:
                fail("routing layers", f"pin {name} on {layer} at {box_um(box, design.dbu)}, above M{top}")
    supplies = {name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    worst = {}
    for net, layer, box, kind in design.shapes:
        number = layer_number(layer)
        top = supply_top if net in supplies or net not in design.nets else signal_top
        if number is not None and number > top:
            worst.setdefault((net, layer), box)
    for (net, layer), box in sorted(worst.items()):
        fail("routing layers", f"net {net} has wiring on {layer}, such as {box_um(box, design.dbu)}")


def check_tile(design, technology, flow, chain_report):
    dbu = design.dbu
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    notch = (x0 + width // 2, y0 + height // 2, x1, y1)
    note(f"die {um(width, dbu):.2f} x {um(height, dbu):.2f} um, notch {box_um(notch, dbu)}")
    if width != 2 * height:
        fail("outline", f"the die is {um(width, dbu):.3f} x {um(height, dbu):.3f} um, not 2:1")

    # UTILIZATION OF THE L
    floorplan = os.path.join(flow, "floorplan.tcl")
    utilization = flow_setting(floorplan, "utilization")
    allowance = flow_setting(floorplan, "allowance")
    planned = 100 * utilization / (1 + allowance)
    l_area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    cell_area = 0
    for name, (master_name, _, _, _) in design.components.items():
        master = technology["macros"][master_name]
        if master.cls.startswith("CORE") and master.cls != "CORE SPACER":
            cell_area += round(master.size[0] * dbu) * round(master.size[1] * dbu)
    placed = 100 * cell_area / l_area
    note(f"utilization {placed:.1f}% of the L ({cell_area / dbu / dbu:.0f} of {l_area / dbu / dbu:.0f} um2), "
         f"planned {planned:.1f}% ({utilization:g} routed less {allowance:g} for tree and repair, {floorplan})")
    if abs(placed - planned) > UTILIZATION_BAND:
        fail("utilization", f"{placed:.1f}% of the L, outside {planned - UTILIZATION_BAND:.1f} to "
             f"{planned + UTILIZATION_BAND:.1f}% ({floorplan})")

    # NOTCH
    for name in design.components:
        box = component_box(design, technology, name)
        if box is not None and overlaps(box, notch):
            fail("notch", f"instance {name} at {box_um(box, dbu)}")
    for name, box in design.rows:
        if overlaps(box, notch):
            fail("notch", f"row {name} at {box_um(box, dbu)}")
    for name, pin in design.pins.items():
        for layer, box in pin["shapes"]:
            if overlaps(box, notch):
                fail("notch", f"pin {name} on {layer} at {box_um(box, dbu)}")
    for net, layer, box, kind in design.shapes:
        if overlaps(box, notch):
            fail("notch", f"{kind} of net {net} on {layer} at {box_um(box, dbu)}")

    # PIN SIDES
    middle = (x0 + width // 4, x0 + 3 * width // 4)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail("pins", f"{name} has no shape")
            continue
        box = tuple(f([shape[1][i] for shape in pin["shapes"]]) for i, f in enumerate((min, min, max, max)))
        bit = re.fullmatch(r"dac_data\[(\d+)\]", name)
        if bit and int(bit.group(1)) < 32:
            edge = "the notch's left edge"
            good = box[0] <= notch[0] <= box[2] and box[1] >= notch[1] and box[3] <= notch[3]
        elif name.startswith("dac_"):
            edge = "the notch's bottom edge"
            good = box[1] <= notch[1] <= box[3] and box[0] >= notch[0] and box[2] <= notch[2]
        else:
            edge = "the middle half of the bottom edge"
            good = box[1] == y0 and box[0] >= middle[0] and box[2] <= middle[1]
        if not good:
            fail("pins", f"{name} at {box_um(box, dbu)} is not on {edge}")

    check_chains(design, technology, chain_report)


# SCAN CHAINS OF A TILE

def check_chains(design, technology, chain_report):
    macros = technology["macros"]
    masters = {name: macros[master] for name, (master, _, _, _) in design.components.items()}
    pins_of_net = {}
    net_of_pin = {}
    for net, connections in design.nets.items():
        pins_of_net[net] = connections
        for instance, pin in connections:
            net_of_pin[instance, pin] = net

    def is_scan(instance):
        return instance != "PIN" and {"SI", "SE"} <= masters[instance].pins.keys()

    def is_latch(instance):
        return instance != "PIN" and masters[instance].name.startswith(("DLL", "DHL"))

    def next_stages(net):
        """Scan inputs and latch data pins that a net reaches through buffers and inverters."""
        found = []
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in pins_of_net.get(current, []):
                if instance == "PIN":
                    continue
                master = masters[instance]
                if pin == "SI" and is_scan(instance):
                    found.append(instance)
                elif pin == "D" and is_latch(instance):
                    found.append(instance)
                elif master.name.startswith(("BUF", "INV", "HB")) and master.pins[pin][0] == "INPUT":
                    for out, (direction, _) in master.pins.items():
                        if direction == "OUTPUT" and (instance, out) in net_of_pin:
                            following = net_of_pin[instance, out]
                            if following not in seen:
                                seen.add(following)
                                queue.append(following)
        return found

    def ports_reached(net):
        """Output ports that a net reaches directly or through buffers and inverters."""
        found = []
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in pins_of_net.get(current, []):
                if instance == "PIN":
                    found.append(pin)
                    continue
                master = masters[instance]
                if master.name.startswith(("BUF", "INV", "HB")) and master.pins[pin][0] == "INPUT":
                    for out, (direction, _) in master.pins.items():
                        if direction == "OUTPUT" and (instance, out) in net_of_pin:
                            following = net_of_pin[instance, out]
                            if following not in seen:
                                seen.add(following)
                                queue.append(following)
        return found

    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif masters[instance].pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                drivers[net] = (instance, pin)
    phases_of_net = {}

    def phases(net, depth=0):
        """Shift clock ports that reach a net through the clock's cells."""
        if net in phases_of_net:
            return phases_of_net[net]
        phases_of_net[net] = set()
        driver = drivers.get(net)
        found = set()
        if driver is None or depth > 200:
            pass
        elif driver[0] == "PIN":
            match = re.fullmatch(r"scan_clk(\d)", driver[1])
            if match:
                found.add(int(match.group(1)))
        else:
            instance = driver[0]
            master = masters[instance]
            if master.name.startswith("ICG"):
                inputs = ["CLK"]
            elif any(use == "CLOCK" for _, use in master.pins.values()) or master.cls.startswith("CORE TIE"):
                inputs = []
            else:
                inputs = [pin for pin, (direction, use) in master.pins.items()
                          if direction == "INPUT" and use == "SIGNAL"]
            for pin in inputs:
                if (instance, pin) in net_of_pin:
                    found |= phases(net_of_pin[instance, pin], depth + 1)
        phases_of_net[net] = found
        return found

    def clock_phases(instance):
        net = net_of_pin.get((instance, "CLK"))
        return phases(net) if net else set()

    lengths = {}
    chained = set()
    for chain in range(8):
        port = f"scan_in[{chain}]"
        phase = chain // 2
        start = next((net for net, connections in design.nets.items() if ("PIN", port) in connections), None)
        if start is None:
            fail("chains", f"no net on {port}")
            continue
        order = []
        net = start
        end = None
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                where = order[-1] if order else port
                fail("chains", f"chain {chain} forks or stops after {where}: "
                     f"{len(stages)} scan inputs or latches follow ({', '.join(stages[:3])})")
                break
            stage = stages[0]
            if is_latch(stage):
                end = stage
                break
            if stage in chained:
                fail("chains", f"chain {chain} meets {stage} a second time")
                break
            chained.add(stage)
            order.append(stage)
            net = net_of_pin.get((stage, "QN")) or net_of_pin.get((stage, "Q"))
            if net is None:
                fail("chains", f"chain {chain} stops at {stage}, whose output is open")
                break
        if end is None:
            continue
        lengths[chain] = len(order)
        # Placement may buffer the latch's output to the port
        out_net = net_of_pin.get((end, "Q"))
        if out_net is None or f"scan_out[{chain}]" not in ports_reached(out_net):
            fail("chains", f"chain {chain} ends at latch {end}, which does not drive scan_out[{chain}]")
        wrong = [(instance, sorted(clock_phases(instance))) for instance in order + [end]
                 if clock_phases(instance) != {phase}]
        for instance, found in wrong[:5]:
            fail("chains", f"chain {chain} is on scan_clk{phase}, but {instance} shifts on "
                 f"{', '.join(f'scan_clk{p}' for p in found) or 'no shift clock'}")
        if len(wrong) > 5:
            fail("chains", f"chain {chain}: {len(wrong) - 5} more registers off scan_clk{phase}")
    outside = sorted(name for name in masters if is_scan(name) and name not in chained)
    if outside:
        fail("chains", f"{len(outside)} scan flip-flops are on no chain, such as {', '.join(outside[:3])}")
    if len(lengths) == 8:
        longest, shortest = max(lengths.values()), min(lengths.values())
        spread = 100 * (longest - shortest) / longest
        note(f"chains {' '.join(str(lengths[chain]) for chain in range(8))}, spread {spread:.1f}%")
        if spread > CHAIN_SPREAD_PCT:
            chain = max(lengths, key=lengths.get)
            fail("chains", f"spread {spread:.1f}% over {CHAIN_SPREAD_PCT:g}%: chain {chain} has {longest}, "
                 f"chain {min(lengths, key=lengths.get)} has {shortest}")
    if chain_report:
        with open(chain_report, "w") as report:
            for chain in sorted(lengths):
                report.write(f"chain {chain} phase {chain // 2} length {lengths[chain]}\n")


# CHECKS OF THE TOP

def check_top(design, technology):
    dbu = design.dbu
    tiles = {}
    srams = {}
    for name, (master, status, origin, orient) in design.components.items():
        if master == "ppg_tile":
            tiles[name] = (component_box(design, technology, name), orient)
        elif master.startswith("fakeram"):
            srams[name] = component_box(design, technology, name)
    lanes = {}
    for lane in range(8):
        if f"u_lane{lane}" not in tiles:
            fail("tiles", f"no tile u_lane{lane}")
        else:
            lanes[lane] = tiles[f"u_lane{lane}"]
    if len(lanes) != 8:
        return

    # ORIENTATIONS AND ROWS
    for lane, (box, orient) in lanes.items():
        if orient != TILE_ORIENTS[lane]:
            fail("tiles", f"u_lane{lane} at {box_um(box, dbu)} is {ORIENT_NAMES.get(orient, orient)}, "
                 f"planned {ORIENT_NAMES[TILE_ORIENTS[lane]]}")
    for row, members in (("north", [0, 1, 2, 3]), ("south", [4, 5, 6, 7])):
        if len({lanes[lane][0][1] for lane in members}) != 1:
            fail("tiles", f"the {row} row's tiles are not level")
        for left, right in zip(members, members[1:]):
            gap = lanes[right][0][0] - lanes[left][0][2]
            where = f"between u_lane{left} and u_lane{right} in the {row} row"
            if gap < 0:
                fail("channels", f"tiles overlap {where}")
            elif gap > CHANNEL_MAX_UM * dbu:
                fail("channels", f"{um(gap, dbu):.2f} um {where}, over {CHANNEL_MAX_UM:g} um")
            else:
                note(f"channel {um(gap, dbu):.2f} um {where}")
    for column in range(4):
        if lanes[column][0][0] != lanes[column + 4][0][0]:
            fail("tiles", f"u_lane{column} and u_lane{column + 4} are not in one column")
    spine_bottom = max(lanes[lane][0][3] for lane in (4, 5, 6, 7))
    spine_top = min(lanes[lane][0][1] for lane in (0, 1, 2, 3))
    if spine_top <= spine_bottom:
        fail("tiles", "the north row does not lie above the south row")
        return
    note(f"spine from {um(spine_bottom, dbu):.2f} to {um(spine_top, dbu):.2f} um")

    # SRAMS IN THE SPINE
    for lane in range(8):
        name = f"u_sram{lane}/u_ram"
        if name not in srams:
            fail("srams", f"no SRAM {name}")
            continue
        box = srams[name]
        column = lanes[lane % 4][0]
        part = (column[0], spine_bottom, column[2], spine_top)
        if not inside(box, part):
            fail("srams", f"{name} at {box_um(box, dbu)} is outside its column's part of the spine {box_um(part, dbu)}")
    for name in sorted(set(srams) - {f"u_sram{lane}/u_ram" for lane in range(8)}):
        fail("srams", f"unexpected SRAM {name}")

    # PINS
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail("pins", f"{name} has no shape")
            continue
        box = tuple(f([shape[1][i] for shape in pin["shapes"]]) for i, f in enumerate((min, min, max, max)))
        lane = re.match(r"dac(\d)_", name)
        if lane:
            if not inside(box, lanes[int(lane.group(1))][0]):
                fail("pins", f"{name} at {box_um(box, dbu)} is not on tile u_lane{lane.group(1)}")
        elif box[0] != design.die[0]:
            fail("pins", f"{name} at {box_um(box, dbu)} is not on the west edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--flow", required=True, help="the level's flow scripts, such as flow/tile")
    parser.add_argument("--kit", default="flow/kit.tcl", help="the flow's kit settings")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a hardened block's")
    parser.add_argument("--chains", help="write the traced chain lengths here")
    arguments = parser.parse_args()

    print(f"floorplan check of {arguments.def_file} ({arguments.level})")
    try:
        technology = {"macros": {}, "layers": {}, "sites": {}}
        for lef in kit_lefs(arguments.kit) + arguments.lef:
            read_lef(lef, technology["macros"], technology["layers"], technology["sites"])
        design = read_def(arguments.def_file, technology)
        missing = sorted({master for master, _, _, _ in design.components.values()} - technology["macros"].keys())
        if missing:
            raise CannotRead(f"no LEF for {', '.join(missing[:5])}")
        check_routing_settings(arguments.flow, arguments.level)
        check_unplaced(design)
        check_layers(design, arguments.level)
        if arguments.level == "tile":
            check_tile(design, technology, arguments.flow, arguments.chains)
        else:
            check_top(design, technology)
    except CannotRead as error:
        fail("cannot check", str(error))
    if failures:
        print(f"floorplan check {arguments.level}: {len(failures)} failures")
        return 1
    print(f"floorplan check {arguments.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
