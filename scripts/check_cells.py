#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 35.0            # percent of cells, at most
HOLD_LIMIT = 8.0             # percent of standard-cell area, under
UTILIZATION_TARGET = 58.0    # percent of the L in the routed tile
UTILIZATION_TOLERANCE = 1.0  # points
BUFFER_MASTER = re.compile(r"(BUF|HB)")  # the kit's buffers and its hold buffers


class CannotRun(Exception):
    pass


def read_lef(path, macros):
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                current = {"class": "", "size": None}
                macros[words[1]] = current
            elif current is not None and words[0] == "CLASS":
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif current is not None and words[0] == "SIZE":
                try:
                    current["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] in macros:
                current = None


def def_sections(path):
    """Statements of the DEF by section: header, COMPONENTS, BLOCKAGES, NETS."""
    sections = {"header": [], "COMPONENTS": [], "BLOCKAGES": [], "NETS": []}
    section = "header"
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section == "header" and words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                section = words[0]
                continue
            if section != "header" and words[:2] == ["END", section]:
                section = "header"
                continue
            if section == "header" and words[0] in ("PINS", "SPECIALNETS", "VIAS", "GROUPS",
                                                    "REGIONS", "NONDEFAULTRULES", "FILLS",
                                                    "STYLES", "SCANCHAINS"):
                section = "skip " + words[0]
                continue
            if section.startswith("skip "):
                if words[:2] == ["END", section[5:]]:
                    section = "header"
                continue
            statement.extend(words)
            if words[-1] == ";":
                sections[section].append(statement)
                statement = []
    if section != "header":
        raise CannotRun(f"{path}: section {section} has no END")
    return sections


def read_def(path):
    sections = def_sections(path)
    dbu = None
    die = None
    divider = "/"
    for words in sections["header"]:
        if words[0] == "DIVIDERCHAR" and len(words) >= 2:
            divider = words[1].strip('"')
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
            if len(points) != 4:
                raise CannotRun(f"{path}: DIEAREA is not a rectangle")
            die = tuple(points)
    if dbu is None or die is None:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")

    components = []
    for words in sections["COMPONENTS"]:
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed component: {' '.join(words)[:100]}")
        components.append((words[1], words[2]))
    if not components:
        raise CannotRun(f"{path}: no components")

    placement_blockages = []
    for words in sections["BLOCKAGES"]:
        if words[:2] == ["-", "PLACEMENT"]:
            points = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
            for index in range(0, len(points) - 3, 4):
                placement_blockages.append(tuple(points[index:index + 4]))

    routed = any("ROUTED" in words or "NEW" in words for words in sections["NETS"])
    return dbu, die, divider, components, placement_blockages, routed


def hold_buffer_parent(name, master, prefix, divider):
    """The hierarchy above a hold buffer ("" at the top level), or None for
    any other cell."""
    parent, _, leaf = name.rpartition(divider)
    if not re.fullmatch(re.escape(prefix) + r"\d+", leaf) or not BUFFER_MASTER.match(master):
        return None
    return parent.rstrip("\\")


def logical_lines(path):
    """Commands of a Tcl file as (line number, text), continuations joined."""
    lines = []
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if pending is not None:
                pending = (pending[0], pending[1] + " " + line.rstrip("\\"))
            else:
                pending = (number, line.rstrip("\\"))
            if not line.endswith("\\"):
                lines.append(pending)
                pending = None
    if pending is not None:
        lines.append(pending)
    return lines


def stage_chain(flow_dir, stage):
    """Lines of the level's scripts that produce the stage's database, as
    (script, lines) pairs, with the files that those lines source."""
    saves = {}
    reads = {}
    texts = {}
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        texts[path] = logical_lines(path)
        for number, line in texts[path]:
            match = re.match(r"\s*save_stage\s+(\w+)", line)
            if match:
                saves[match.group(1)] = (path, number)
            match = re.match(r"\s*read_db\s+\$out/(\w+)\.odb", line)
            if match and path not in reads:
                reads[path] = match.group(1)

    # Back from the stage through the databases that each script reads
    chain = []
    current = stage
    while current is not None:
        if current not in saves:
            raise CannotRun(f"no script in {flow_dir} saves stage {current}")
        path, last = saves[current]
        if any(path == other for other, _ in chain):
            raise CannotRun(f"the stages of {flow_dir} read each other in a loop at {path}")
        chain.insert(0, (path, [(number, line) for number, line in texts[path] if number <= last]))
        current = reads.get(path)

    # Sourced files, and the files that they source in turn
    index = 0
    while index < len(chain):
        for _, line in chain[index][1]:
            match = re.match(r"\s*source\s+(\S+)", line)
            if match and os.path.exists(match.group(1)) and all(match.group(1) != other for other, _ in chain):
                chain.append((match.group(1), logical_lines(match.group(1))))
        index += 1
    return chain


def hold_repairs(chain):
    """Places in the chain that repair hold: repair_timing with -hold or
    without -setup, outside a procedure or in one that the chain calls."""
    found = []
    for path, lines in chain:
        procedure = None
        for number, line in lines:
            command = line.split("#")[0]
            match = re.match(r"proc\s+(\S+)", command)
            if match:
                procedure = match.group(1)
            elif command.startswith("}"):
                procedure = None
            if not re.search(r"(^|[\s\[;{])repair_timing\b", command):
                continue
            if "-hold" not in command and "-setup" in command:
                continue
            if procedure is None:
                found.append(f"{path}:{number}")
                continue
            for other_path, other_lines in chain:
                for other_number, other in other_lines:
                    if re.search(r"(^|[\s\[;{])" + re.escape(procedure) + r"\b", other.split("#")[0]) \
                            and not re.match(r"\s*proc\s", other):
                        found.append(f"{other_path}:{other_number} ({procedure}, {path}:{number})")
    return found


def main():
    parser = argparse.ArgumentParser(description="SLVT, hold-buffer and utilization shares")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--hold-prefix", required=True)
    parser.add_argument("--tile", action="store_true", help="also the utilization of the L")
    options = parser.parse_args()

    macros = {}
    for path in options.lef:
        read_lef(path, macros)
    dbu, die, divider, components, blockages, routed = read_def(options.def_file)
    chain = stage_chain(options.flow_dir, options.stage)
    print(f"cells: {options.def_file}, stage {options.stage}{', routed' if routed else ''}")

    # CELL CLASSES
    # Logic cells are the core cells without taps, fillers and decaps; macros
    # and hardened blocks are left out of every share.
    logic = []
    placed_area = 0.0
    for name, master in components:
        if master not in macros or macros[master]["size"] is None:
            raise CannotRun(f"{options.def_file}: no LEF size for {master} ({name})")
        cell_class = macros[master]["class"]
        width, height = macros[master]["size"]
        if not cell_class.startswith("CORE"):
            continue
        if cell_class != "CORE SPACER":
            placed_area += width * height
        if cell_class in ("CORE SPACER", "CORE WELLTAP") or cell_class.startswith("ENDCAP"):
            continue
        logic.append((name, master, width * height))

    passed = 0
    failed = 0
    open_items = 0

    # SLVT
    slvt = sum(1 for _, master, _ in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    verdict = share <= SLVT_LIMIT
    print(f"slvt: {slvt} of {len(logic)} logic cells, {share:.1f}% (at most {SLVT_LIMIT:g}%): "
          f"{'PASS' if verdict else 'FAIL'}")
    passed += verdict
    failed += not verdict

    # HOLD BUFFERS
    repairs = hold_repairs(chain)
    logic_area = sum(area for _, _, area in logic)
    # Repair inside a module names its buffers below that module's path
    # (u_sram5/hold12, or u_sram5\/hold12 once flattened). A register of the
    # ring's hold unit (u_ring_node/u_hold/...) is no hold buffer.
    hold = []
    parents = {}
    for name, master, area in logic:
        parent = hold_buffer_parent(name, master, options.hold_prefix, divider)
        if parent is not None:
            hold.append((name, area))
            parents[parent] = parents.get(parent, 0) + 1
    hold_area = sum(area for _, area in hold)
    share = 100.0 * hold_area / logic_area
    verdict = share < HOLD_LIMIT
    if repairs:
        note = f"hold repair at {', '.join(repairs)}"
    else:
        note = f"no hold repair in the flow up to stage {options.stage} ({' '.join(path for path, _ in chain)})"
        if hold:
            note += f", yet {len(hold)} cells are named {options.hold_prefix}*"
    print(f"hold buffers: {len(hold)} cells, {hold_area:.1f} of {logic_area:.1f} um2, {share:.2f}% "
          f"(under {HOLD_LIMIT:g}%, macros excluded): {'PASS' if verdict else 'FAIL'}; note: {note}")
    if hold:
        places = sorted(parents.items(), key=lambda item: (item[0] != "", -item[1], item[0]))
        print("hold buffers by hierarchy: " + ", ".join(
            f"{count} {'in ' + parent if parent else 'at the top level'}"
            for parent, count in places))
    passed += verdict
    failed += not verdict

    # UTILIZATION OF THE L
    # The notch is the placement blockage in the die's top right corner
    if options.tile:
        x0, y0, x1, y1 = die
        corners = [box for box in blockages if box[2] == x1 and box[3] == y1 and x0 < box[0] and y0 < box[1]]
        if len(corners) != 1:
            raise CannotRun(f"{options.def_file}: {len(corners)} placement blockages in the top right corner "
                            f"of the die, the notch alone expected")
        nx0, ny0, nx1, ny1 = corners[0]
        box_area = (x1 - x0) * (y1 - y0) / dbu / dbu
        l_area = box_area - (nx1 - nx0) * (ny1 - ny0) / dbu / dbu
        utilization = 100.0 * placed_area / l_area
        line = (f"utilization: {placed_area:.1f} um2 of cells in the L of {l_area:.1f} um2, {utilization:.1f}% "
                f"({100.0 * placed_area / box_area:.1f}% of the box)")
        if routed:
            verdict = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
            print(f"{line} (target {UTILIZATION_TARGET:g}% within {UTILIZATION_TOLERANCE:g} point): "
                  f"{'PASS' if verdict else 'FAIL'}")
            passed += verdict
            failed += not verdict
        else:
            print(f"{line}: not judged, the {UTILIZATION_TARGET:g}% target is of the routed tile")
            open_items += 1

    print(f"{passed} passed, {failed} failed" + (f", {open_items} not judged" if open_items else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError) as error:
        print(f"CHECK FAIL: {error}", file=sys.stderr)
        sys.exit(1)
