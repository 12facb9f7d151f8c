#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

import klayout.db as db

# Metals and their GDS numbers in the kit's layer map
METALS = [f"M{n}" for n in range(1, 10)]
GDS_LAYERS = {f"M{n}": number for n, number in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWING, PIN, LABEL, OUTLINE = 0, 251, 2, (235, 0)
SUPPLIES = {"POWER", "GROUND"}


class Report:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"CHECK FAIL: {self.name}: {message}")
        return ok

    def stop(self, message):
        self.check(False, message)
        self.close()

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed else 0)


# LEF
def read_lef(path, report):
    """The one macro of an abstract: size, pins and obstructions in um."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    skipped = ("ANTENNA", "SHAPE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY")
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "MACRO":
                if macro["name"]:
                    report.stop(f"{where}: a second macro {words[1]}")
                macro["name"] = words[1]
                section = "macro"
            elif section is None:
                continue
            elif keyword == "SIZE" and section == "macro":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and section == "macro":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": {}}
                macro["pins"][pin["name"]] = pin
                section = "pin"
            elif keyword == "OBS" and section == "macro":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "PORT" and section == "pin":
                section = "port"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs") and layer:
                box = tuple(float(word) for word in words[1:5])
                target = pin["shapes"] if section == "port" else macro["obstructions"]
                target.setdefault(layer, []).append(box)
            elif keyword == "END" and section == "port":
                section = "pin"
            elif keyword == "END" and section == "pin" and words[1:2] == [pin["name"]]:
                section = "macro"
            elif keyword == "END" and section == "obs":
                section = "macro"
            elif keyword == "END" and section == "macro" and words[1:2] == [macro["name"]]:
                section = "done"
            elif keyword.startswith(skipped) and section in ("macro", "pin"):
                continue
            elif section == "done" and keyword == "END":
                continue
            else:
                report.stop(f"{where}: unread line: {line.strip()}")
    if not macro["name"] or not macro["size"] or section != "done":
        report.stop(f"{path} holds no complete macro")
    return macro


# DEF
def read_blockages(path, report):
    """Routing blockages of a layout's DEF, by layer, in um."""
    units = None
    blockages = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                # A blockage may carry the width that rules count it at
                found = re.match(r"\s*- LAYER (\S+)(?: \+ DESIGNRULEWIDTH \d+)? RECT "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if found:
                    box = tuple(int(value) / units for value in found.groups()[1:])
                    blockages.setdefault(found.group(1), []).append(box)
                elif not re.match(r"\s*- PLACEMENT ", line):
                    report.stop(f"{path}: unread blockage: {line.strip()}")
    if units is None:
        report.stop(f"{path} has no UNITS")
    return blockages


# ABSTRACT AGAINST LAYOUT
def region(boxes, dbu):
    result = db.Region()
    for x1, y1, x2, y2 in boxes:
        result.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return result.merged()


def describe(shapes, dbu, most=3):
    boxes = [polygon.bbox() for polygon in shapes.each_merged()][:most]
    boxes = [f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"
             for box in boxes]
    more = shapes.count() - most
    return " ".join(boxes) + (f" and {more} more" if more > 0 else "")


def check_abstract(arguments):
    report = Report(arguments.lef)
    macro = read_lef(arguments.lef, report)
    blockages = read_blockages(arguments.def_file, report)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    report.check(top.name == macro["name"], f"macro {macro['name']}, GDS top cell {top.name}")

    def gds_layer(number, datatype, own=False, within=None):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        if own:
            return db.Region(top.shapes(index))
        if within is None:
            return db.Region(top.begin_shapes_rec(index))
        return db.Region(db.RecursiveShapeIterator(layout, top, index, within, False))

    # SIZE
    outline = gds_layer(*OUTLINE).bbox()
    if not report.check(not outline.empty(), "GDS has no die outline (235/0)"):
        report.close()
    gds_size = (round(outline.width() * dbu, 3), round(outline.height() * dbu, 3))
    report.check(outline.left == 0 and outline.bottom == 0 and gds_size == macro["size"],
                 f"LEF size {macro['size'][0]} x {macro['size'][1]} um, GDS die "
                 f"{describe(db.Region(outline), dbu)}")

    # PINS
    # Each signal pin's shapes are those of the GDS pin layer that its label
    # touches; the supply pins are the rest of the pin shapes.
    labelled = {}
    gds_pins = {}
    for metal in METALS:
        pins = gds_layer(GDS_LAYERS[metal], PIN, own=True).merged()
        gds_pins[metal] = pins
        index = layout.find_layer(GDS_LAYERS[metal], LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            point = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            labelled.setdefault(text.string, []).append((metal, pins.interacting(point)))
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLIES}
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLIES}
    report.check(signal_pins.keys() <= labelled.keys(),
                 f"LEF pins missing from the GDS: {sorted(signal_pins.keys() - labelled.keys())[:5]}")
    unlisted = labelled.keys() - macro["pins"].keys()
    report.check(not unlisted, f"GDS pins missing from the LEF: {sorted(unlisted)[:5]}")
    claimed = {metal: db.Region() for metal in METALS}
    for name, shapes in labelled.items():
        if name not in supply_pins:
            for metal, pin_shapes in shapes:
                claimed[metal] += pin_shapes
    mismatched = []
    for name, pin in sorted(signal_pins.items()):
        if name not in labelled:
            continue
        gds_shapes = {metal: shapes for metal, shapes in labelled[name]}
        lef_shapes = {metal: region(boxes, dbu) for metal, boxes in pin["shapes"].items()}
        same = gds_shapes.keys() == lef_shapes.keys() and all(
            (gds_shapes[metal] ^ lef_shapes[metal]).is_empty() for metal in lef_shapes)
        if not same:
            mismatched.append(
                f"{name} is {' '.join(f'{m} {describe(r, dbu)}' for m, r in lef_shapes.items())} in the LEF and "
                f"{' '.join(f'{m} {describe(r, dbu)}' for m, r in gds_shapes.items())} in the GDS")
    for line in mismatched[:5]:
        report.check(False, f"pin {line}")
    report.check(len(mismatched) <= 5, f"{len(mismatched) - 5} more pins differ")
    for metal in METALS:
        lef_supply = region([box for pin in supply_pins.values() for box in pin["shapes"].get(metal, [])], dbu)
        gds_supply = gds_pins.get(metal, db.Region()) - claimed[metal]
        difference = lef_supply ^ gds_supply
        report.check(difference.is_empty(),
                     f"supply pins on {metal} differ between LEF and GDS at {describe(difference, dbu)}")

    lef_obstructions = {metal: region(boxes, dbu) for metal, boxes in macro["obstructions"].items()}
    lef_pins = {metal: region([box for pin in macro["pins"].values() for box in pin["shapes"].get(metal, [])], dbu)
                for metal in METALS}

    # LAYERS
    # Every metal of the layout must be covered by the abstract's
    # obstructions or pins on its layer, and the abstract names no metal that
    # the layout leaves empty.
    lef_metals = set(macro["obstructions"]) | {m for pin in macro["pins"].values() for m in pin["shapes"]}
    lef_metals &= set(METALS)
    gds_metals = set()
    for metal in METALS:
        if all(gds_layer(GDS_LAYERS[metal], kind).is_empty() for kind in (DRAWING, PIN)):
            continue
        gds_metals.add(metal)
        # Where the abstract leaves a few openings (a closed cover), only the
        # shapes that reach into them are read. An abstract of drawn shapes
        # leaves countless, and is compared with the whole layer.
        cover = lef_obstructions.get(metal, db.Region()) + lef_pins[metal]
        uncovered = db.Region(outline) - cover
        bare = db.Region()
        for kind in (DRAWING, PIN):
            if len(macro["obstructions"].get(metal, [])) > 10000:
                bare += gds_layer(GDS_LAYERS[metal], kind) - cover
            elif not uncovered.is_empty():
                bare += gds_layer(GDS_LAYERS[metal], kind, within=uncovered) & uncovered
        report.check(bare.is_empty(), f"{metal} of the layout not covered by the LEF at {describe(bare, dbu)}")
    report.check(lef_metals == gds_metals,
                 f"metals of the LEF {sorted(lef_metals)}, of the layout {sorted(gds_metals)}")

    # ROOM KEPT FREE
    # What the layout's own blockages keep free (the tile's notch and the
    # end-of-line keep-out at its boundary pins, the top's notches beyond the
    # DAC landing pins) carries no obstruction.
    for metal, boxes in sorted(blockages.items()):
        kept = region(boxes, dbu)
        obstructed = kept & lef_obstructions.get(metal, db.Region())
        report.check(obstructed.is_empty(),
                     f"LEF obstructs {metal} inside the layout's blockage at {describe(obstructed, dbu)}")
    print(f"views abstract {macro['name']}: {macro['size'][0]} x {macro['size'][1]} um, "
          f"{len(signal_pins)} signal and {len(supply_pins)} supply pins, metals {' '.join(sorted(gds_metals))}, "
          f"{sum(len(boxes) for boxes in blockages.values())} blockages kept free")
    report.close()


# TIMING
def read_figures(path, report):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.stop(f"{path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 7 or words[0] != "path" or words[1] not in ("in", "out") \
                or words[4] not in ("setup", "hold"):
            report.stop(f"{path}: unread line: {line}")
        try:
            slack = float(words[6])
        except ValueError:
            report.stop(f"{path}: unread slack: {line}")
        figures[tuple(words[1:6])] = slack
    if not figures:
        report.stop(f"{path} holds no figure")
    return figures


def check_timing(arguments):
    """Each port arc of the model against flat timing: never optimistic by
    more than the optimism limit, and pessimistic by no more than the limit
    of its port (PORT=PS) or the general one."""
    report = Report(f"timing {arguments.design}")
    model = read_figures(arguments.model, report)
    flat = read_figures(arguments.flat, report)
    port_limits = {}
    for item in arguments.pessimism_port:
        port, _, value = item.partition("=")
        port_limits[port] = float(value)
    for key in sorted(flat.keys() - model.keys())[:5]:
        report.check(False, "the model has no arc for flat's {} {} from {} to {} at {}".format(
            key[3], key[0], key[1], key[2], key[4]))
    for key in sorted(model.keys() - flat.keys())[:5]:
        report.check(False, "flat timing has no path for the model's {} {} from {} to {} at {}".format(
            key[3], key[0], key[1], key[2], key[4]))
    worst = {}
    for key in sorted(model.keys() & flat.keys()):
        kind, start, end, check, corner = key
        port = start if kind == "in" else end
        difference = model[key] - flat[key]
        limit = port_limits.get(port, arguments.pessimism)
        where = f"{corner} {check} {kind} from {start} to {end}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps"
        report.check(difference <= arguments.optimism,
                     f"{where}, optimistic by {difference:.2f} ps (limit {arguments.optimism} ps)")
        report.check(-difference <= limit,
                     f"{where}, pessimistic by {-difference:.2f} ps (limit {limit} ps)")
        entry = worst.setdefault(corner, {"arcs": 0, "optimistic": (-1e9, None), "pessimistic": (-1e9, None)})
        entry["arcs"] += 1
        entry["optimistic"] = max(entry["optimistic"], (difference, where))
        if port not in port_limits:
            entry["pessimistic"] = max(entry["pessimistic"], (-difference, where))
    for corner, entry in sorted(worst.items()):
        print(f"views agreement {arguments.design} {corner}: {entry['arcs']} arcs; most optimistic "
              f"{entry['optimistic'][0]:+.2f} ps ({entry['optimistic'][1]}); most pessimistic "
              f"{entry['pessimistic'][0]:.2f} ps ({entry['pessimistic'][1]})")
    for port, limit in sorted(port_limits.items()):
        differences = [flat[key] - model[key] for key in model.keys() & flat.keys()
                       if (key[1] if key[0] == "in" else key[2]) == port]
        report.check(differences, f"no arc of {port}, whose own limit is given")
        if differences:
            print(f"views agreement {arguments.design} {port}: {len(differences)} arcs, most pessimistic "
                  f"{max(differences):.2f} ps (own limit {limit} ps)")
    report.close()


# SIGN-OFF RUN
# Parasitics and constraints as read follow only from the layouts, the
# block views, the constraints and the design file that gives them their
# period, so a run serves while those of its inputs have the same sums as
# when it ran.
def check_signoff(arguments):
    report = Report(arguments.report)
    try:
        inputs = json.load(open(arguments.report))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        report.stop(f"no inputs read: {error}")
    inputs = {path: value for path, value in inputs.items() if path.startswith(("build/", "constraints/", "designs/"))}
    report.check(inputs, "no layout among the inputs")
    for path, recorded in sorted(inputs.items()):
        try:
            current = hashlib.sha256(open(path, "rb").read()).hexdigest()
        except OSError:
            current = "missing"
        report.check(current == recorded, f"{path} has changed since the run")
    report.close()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--gds", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--model", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--design", required=True)
    timing.add_argument("--optimism", type=float, required=True)
    timing.add_argument("--pessimism", type=float, required=True)
    timing.add_argument("--pessimism-port", action="append", default=[])
    signoff = commands.add_parser("signoff")
    signoff.add_argument("report")
    arguments = parser.parse_args()
    try:
        {"abstract": check_abstract, "timing": check_timing, "signoff": check_signoff}[arguments.command](arguments)
    except (OSError, RuntimeError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
