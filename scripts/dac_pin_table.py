#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

LANES = range(8)
DATA_BITS = 64
MARKER_BITS = 2
TILE_PIN = re.compile(r"^dac_(data|marker)\[(\d+)\]$")
TOP_PORT = re.compile(r"^dac(\d+)_(data|marker)\[(\d+)\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_SHAPE = re.compile(
    r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+)*"
    r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Orientations that keep the tile's edges level. A turned tile would put the
# vertical notch edge's pins on a horizontal edge.
TILE_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


class Unreadable(Exception):
    pass


# TILE ABSTRACT

def read_tile(path, units):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE in MACRO {macro.group(1)}")
    width, height = (round(float(value) * units) for value in size.groups())

    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_text = block.groups()
        if not TILE_PIN.match(name):
            continue
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_text, re.M)
        rects = re.findall(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                           pin_text, re.M)
        if re.search(r"^\s*(POLYGON|VIA)\b", pin_text, re.M):
            raise Unreadable(f"{path}: pin {name} has a polygon or via, not one rectangle")
        if len(layers) != 1 or len(rects) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(layers)} layers and {len(rects)} rectangles, "
                             "one of each expected")
        box = tuple(round(float(value) * units) for value in rects[0])
        pins[name] = {"layer": layers[0], "box": box}

    expected = [f"dac_data[{bit}]" for bit in range(DATA_BITS)]
    expected += [f"dac_marker[{bit}]" for bit in range(MARKER_BITS)]
    missing = [name for name in expected if name not in pins]
    if missing:
        raise Unreadable(f"{path}: tile DAC pins missing: {', '.join(missing[:8])}")
    extra = sorted(set(pins) - set(expected))
    if extra:
        raise Unreadable(f"{path}: unexpected tile DAC pins: {', '.join(extra[:8])}")
    return width, height, pins


# TOP LAYOUT

def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_top(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    tiles = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
        match = re.match(r"^u_lane(\d+)$", words[1])
        if not match:
            continue
        placed = PLACEMENT.search(statement)
        if not placed:
            raise Unreadable(f"{path}: component {words[1]} is not placed: {statement[:80]}")
        tiles[int(match.group(1))] = {
            "master": words[2], "origin": (int(placed.group(2)), int(placed.group(3))),
            "orient": placed.group(4)}

    ports = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin: {statement[:80]}")
        name = words[1].replace("\\", "")
        if not TOP_PORT.match(name):
            continue
        if statement.count("+ PORT") > 1:
            raise Unreadable(f"{path}: port {name} has more than one PORT")
        if re.search(r"\+\s*(POLYGON|VIA)\b", statement):
            raise Unreadable(f"{path}: port {name} has a polygon or via, not one rectangle")
        shapes = PIN_SHAPE.findall(statement)
        placed = PLACEMENT.findall(statement)
        if len(shapes) != 1 or statement.count("+ LAYER") != 1:
            raise Unreadable(f"{path}: port {name} has {statement.count('+ LAYER')} shapes, one expected: "
                             f"{statement[:120]}")
        if len(placed) != 1:
            raise Unreadable(f"{path}: port {name} is not placed once: {statement[:120]}")
        layer, *offsets = shapes[0]
        _, x, y, orient = placed[0]
        box = pin_box([int(value) for value in offsets], int(x), int(y), orient, name, path)
        ports[name] = {"layer": layer, "box": box}

    nets = {}
    for statement in section(text, "NETS", path):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed net: {statement[:80]}")
        name = words[1].replace("\\", "")
        if not TOP_PORT.match(name):
            continue
        head, _, routing = statement.partition("+")
        connections = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in CONNECTION.findall(head)]
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", statement) is not None
        segments = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\b", statement)
        nets[name] = {"connections": connections, "routed": routed, "layers": set(segments),
                      "straight": len(segments) == 1}
    return units, tiles, ports, nets


def pin_box(offsets, x, y, orient, name, path):
    x1, y1, x2, y2 = offsets
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }
    if orient not in turned:
        raise Unreadable(f"{path}: port {name} has orientation {orient}")
    a, b, c, d = turned[orient]
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


# FRAMES

def to_top(point, tile, width, height):
    x, y = point
    ox, oy = tile["origin"]
    orient = tile["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return ox + x, oy + y


def to_tile(point, tile, width, height):
    x, y = point
    ox, oy = tile["origin"]
    x, y = x - ox, y - oy
    orient = tile["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return x, y


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# TIMING OF THE DAC PORTS

def read_budget(sdc_path, grades):
    sdc = open(sdc_path).read()
    references = dict(re.findall(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", sdc, re.M))
    delays = re.findall(r"^\s*set_output_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([\d.]+)\s+\$dac_outputs\s*$",
                        sdc, re.M)
    found = {}
    for reference, bound, value in delays:
        if reference not in references:
            raise Unreadable(f"{sdc_path}: DAC output delay against ${reference}, which is no mean clock arrival")
        found.setdefault(bound, set()).add((references[reference], float(value) / 1000))
    if set(found) != {"max", "min"} or any(len(values) != 1 for values in found.values()):
        raise Unreadable(f"{sdc_path}: one maximum and one minimum output delay on $dac_outputs expected, "
                         f"found {found}")
    (clock, delay_max), = found["max"]
    (clock_min, delay_min), = found["min"]
    if clock_min != clock:
        raise Unreadable(f"{sdc_path}: DAC output delays against {clock} and {clock_min}")
    load = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", sdc, re.M)
    if len(load) != 1:
        raise Unreadable(f"{sdc_path}: {len(load)} set_load lines on all_outputs, one expected")

    # Each speed grade: the period from its design file, and its limits'
    # DAC budget, which must be the constraints'
    periods = []
    for name, design_path, limits_path in grades:
        with open(design_path) as channel:
            clocks = json.load(channel).get("clocks", [])
        if not clocks or clocks[0].get("port") != clock or not isinstance(clocks[0].get("period_ns"), (int, float)):
            raise Unreadable(f"{design_path}: the first clock is not {clock} with a period")
        with open(limits_path, "rb") as channel:
            limits = tomllib.load(channel)
        budgets = [port for port in limits.get("timing", {}).get("port", [])
                   if any(name.startswith("dac") for name in port.get("name", []))]
        if len(budgets) != 1 or "output_ns" not in budgets[0]:
            raise Unreadable(f"{limits_path}: one DAC port budget with output_ns expected")
        low, high = budgets[0]["output_ns"]
        if abs(high - delay_max) > 1e-9 or abs(low - delay_min) > 1e-9:
            raise Unreadable(f"{limits_path}: DAC budget {low} to {high} ns, but the constraints give "
                             f"{delay_min} to {delay_max} ns")
        periods.append((name, float(clocks[0]["period_ns"])))
    return {"clock": clock, "periods": periods, "max": delay_max, "min": delay_min,
            "load": float(load[0]),
            "modes": budgets[0].get("modes", [])}


# TABLE

def edge_of(layer):
    return {"M4": "vertical", "M5": "horizontal"}.get(layer)


def build(top_def, tile_lef, sdc, grades):
    units, tiles, ports, nets = read_top(top_def)
    width, height, tile_pins = read_tile(tile_lef, units)
    notch_x, notch_y = width / 2, height / 2
    budget = read_budget(sdc, grades)

    missing_tiles = [lane for lane in LANES if lane not in tiles]
    if missing_tiles:
        raise Unreadable(f"{top_def}: no tile u_lane{missing_tiles[0]}")

    expected_ports = {f"dac{lane}_{pin[4:]}" for lane in LANES for pin in tile_pins}
    missing = sorted(expected_ports - set(ports))
    if missing:
        raise Unreadable(f"{top_def}: {len(missing)} DAC ports missing: {', '.join(missing[:8])}")
    extra = sorted(set(ports) - expected_ports)
    if extra:
        raise Unreadable(f"{top_def}: unexpected DAC ports: {', '.join(extra[:8])}")

    lanes = []
    beyond_all = []
    for lane in LANES:
        tile = tiles[lane]
        if tile["master"] != "ppg_tile":
            raise Unreadable(f"{top_def}: u_lane{lane} is a {tile['master']}, not a ppg_tile")
        if tile["orient"] not in TILE_ORIENTATIONS:
            raise Unreadable(f"{top_def}: u_lane{lane} is placed {tile['orient']}, "
                             f"one of {', '.join(TILE_ORIENTATIONS)} expected")
        rows = []
        for pin_name, pin in tile_pins.items():
            port_name = f"dac{lane}_{pin_name[4:]}"
            port = ports[port_name]
            edge = edge_of(pin["layer"])
            if edge is None:
                raise Unreadable(f"{tile_lef}: pin {pin_name} is on {pin['layer']}, not M4 or M5")
            if port["layer"] != pin["layer"]:
                raise Unreadable(f"{top_def}: port {port_name} is on {port['layer']}, its tile pin on {pin['layer']}")

            net = nets.get(port_name)
            if net is None:
                raise Unreadable(f"{top_def}: no net {port_name}")
            expected = sorted([("PIN", port_name), (f"u_lane{lane}", pin_name)])
            if sorted(net["connections"]) != expected:
                raise Unreadable(f"{top_def}: net {port_name} joins {net['connections']}, not only its port "
                                 f"and u_lane{lane} {pin_name}")

            pin_centre = centre(pin["box"])
            corners = [to_tile(point, tile, width, height)
                       for point in ((port["box"][0], port["box"][1]), (port["box"][2], port["box"][3]))]
            port_box = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                        max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
            port_centre = centre(port_box)

            # Track and notch distance, tile frame
            if edge == "vertical":
                across, track = port_box[3] - port_box[1], abs(port_centre[1] - pin_centre[1])
                beyond = port_centre[0] - notch_x
                pin_inside = pin["box"][2] <= notch_x
            else:
                across, track = port_box[2] - port_box[0], abs(port_centre[0] - pin_centre[0])
                beyond = port_centre[1] - notch_y
                pin_inside = pin["box"][3] <= notch_y
            if not pin_inside:
                raise Unreadable(f"{tile_lef}: pin {pin_name} reaches into the notch")
            if track > 0.5:
                raise Unreadable(f"{top_def}: port {port_name} is {track / units:.3f} um off its tile pin's track")
            on_pin = port_box == pin["box"]
            if not on_pin and beyond <= 0:
                raise Unreadable(f"{top_def}: port {port_name} is neither on its tile pin nor in the notch")
            if not on_pin and not (net["routed"] and pin["layer"] in net["layers"]):
                raise Unreadable(f"{top_def}: net {port_name} has no routed wire on {pin['layer']} "
                                 "between its port and the tile pin")
            beyond_all.append((beyond, on_pin, net["straight"] and net["layers"] == {pin["layer"]}))

            rows.append({
                "port": port_name, "edge": edge, "layer": pin["layer"], "width": across,
                "tile": port_centre, "top": centre(port["box"]),
                "order": (0, -port_centre[1]) if edge == "vertical" else (1, port_centre[0]),
            })
        rows.sort(key=lambda row: row["order"])
        lanes.append((lane, tile, rows))
    return units, (width, height), budget, lanes, beyond_all


def write(out, units, size, budget, lanes, beyond_all, top_def, tile_lef):
    width, height = size
    def number(value):
        return f"{value / units:.3f}"

    lines = [
        ".. Generated by scripts/dac_pin_table.py from the final layout; do not edit.",
        f".. Inputs: {top_def}, {tile_lef}.",
        "",
    ]

    summary = []
    on_pins = sum(1 for beyond, on_pin, straight in beyond_all if on_pin)
    landed = [beyond for beyond, on_pin, straight in beyond_all if not on_pin]
    straight = sum(1 for beyond, on_pin, straight in beyond_all if not on_pin and straight)
    if landed:
        low, high = number(min(landed)), number(max(landed))
        span = f"{low} um" if low == high else f"{low} to {high} um"
    if on_pins == len(beyond_all):
        summary.append(f"Each of the {len(beyond_all)} DAC ports lies on its tile's pin.")
    elif not on_pins:
        summary.append(f"Each of the {len(beyond_all)} DAC ports lies {span} beyond its notch edge "
                     "(centre to edge), on its tile pin's layer and track, and a routed wire joins it "
                     "to the tile pin.")
    else:
        summary.append(f"{on_pins} of the {len(beyond_all)} DAC ports lie on their tile's pin, and "
                     f"{len(landed)} lie {span} beyond their notch edge, each joined to its tile pin "
                     "by a routed wire.")
    if landed and straight < len(landed):
        summary.append(f"{straight} of these wires run straight on the pin's layer, and "
                     f"{len(landed) - straight} change layer on the way.")
    summary.append("Every pin has the timing below, from the tile's constraints and its sign-off limits.")
    lines += wrap(" ".join(summary)) + [""]

    modes = ", ".join(budget["modes"]) or "every mode"
    periods = ", ".join(f"{period:g} ns ({name})" for name, period in budget["periods"])
    settled = ", ".join(f"{period - budget['max']:.3g} ns ({name})" for name, period in budget["periods"])
    timing = [
        ("Sampling clock", f"``{budget['clock']}`` rising, the edge after the launching one"),
        ("Period", periods),
        ("Reference", "the clock's mean arrival at the tile's registers"),
        ("Output delay, maximum", f"{budget['max']:g} ns in every speed grade"),
        ("Settling time", f"after the launching edge, {settled}"),
        ("Output delay, minimum", f"{budget['min']:g} ns, so each pin holds until the sampling edge"),
        ("Valid window", f"{budget['max']:g} ns before the sampling edge to {budget['min']:g} ns after it"),
        ("Load", f"{budget['load']:g} fF on every pin"),
        ("Modes", modes),
    ]
    lines += table(["Item", "Value"], timing)

    for lane, tile, rows in lanes:
        title = f"Lane {lane}"
        corners = [to_top(point, tile, width, height) for point in ((width / 2, height / 2), (width, height))]
        xs = sorted(x for x, _ in corners)
        ys = sorted(y for _, y in corners)
        lines += ["", title, "~" * len(title), ""]
        lines += wrap(f"``u_lane{lane}`` is placed {tile['orient']} ({TILE_ORIENTATIONS[tile['orient']]}) with "
                      f"its origin at ({number(tile['origin'][0])}, {number(tile['origin'][1])}) um, and its "
                      f"notch spans x {number(xs[0])} to {number(xs[1])} um and y {number(ys[0])} to "
                      f"{number(ys[1])} um.") + [""]
        body = []
        for index, row in enumerate(rows, 1):
            body.append((
                str(index), f"``{row['port']}``", row["edge"], row["layer"], number(row["width"]),
                f"{number(row['tile'][0])}, {number(row['tile'][1])}",
                f"{number(row['top'][0])}, {number(row['top'][1])}",
            ))
        lines += table(["Order", "Port", "Edge", "Layer", "Width (um)", "Tile frame x, y (um)",
                        "Top frame x, y (um)"], body)

    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def wrap(text, width=76):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="top_def", default="build/ppg_top/final.def")
    parser.add_argument("--lef", default="build/ppg_tile/ppg_tile.lef")
    parser.add_argument("--sdc", default="constraints/ppg_tile.sdc")
    parser.add_argument("--grade", action="append", metavar="NAME=DESIGN,LIMITS",
                        help="a speed grade's name, design file and limits, once for each grade")
    parser.add_argument("--out", default="doc/dac_pins.rst")
    arguments = parser.parse_args()
    grades = []
    for grade in arguments.grade or ["1.0 GHz=designs/ppg_tile.json,signoff/ppg_tile.limits.toml"]:
        name, _, files = grade.partition("=")
        design, _, limits = files.partition(",")
        if not (name and design and limits):
            print(f"DAC PIN TABLE FAIL: --grade {grade} is not NAME=DESIGN,LIMITS")
            return 1
        grades.append((name, design, limits))
    try:
        units, size, budget, lanes, beyond_all = build(arguments.top_def, arguments.lef, arguments.sdc, grades)
    except (OSError, Unreadable, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"DAC PIN TABLE FAIL: {error}")
        return 1
    write(arguments.out, units, size, budget, lanes, beyond_all, arguments.top_def, arguments.lef)
    print(f"DAC pin table: {sum(len(rows) for _, _, rows in lanes)} pins of {len(lanes)} lanes "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
