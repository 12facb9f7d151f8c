#!/usr/bin/env python3
import argparse
import re
import sys

TILE_MASTER = "ppg_tile"


class CannotRead(Exception):
    pass


# LEF
# Sizes and classes of the macros, and the sizes of the sites

def read_lef(path, macros, sites):
    current = None
    site = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                current = {"class": "", "size": None}
                macros[words[1]] = current
                site = None
            elif words[0] == "SITE" and len(words) == 2 and current is None:
                site = words[1]
            elif words[0] == "CLASS" and current is not None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and (current is not None or site is not None):
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CannotRead(f"{path}:{number}: SIZE line not understood: {line.strip()}")
                if current is not None:
                    current["size"] = size
                else:
                    sites[site] = size
            elif words[0] == "END" and len(words) == 2:
                if current is not None and words[1] in macros:
                    current = None
                elif words[1] == site:
                    site = None


# DEF
# Die, rows and placed components; the sections after COMPONENTS are not read

def read_def(path):
    dbu = None
    die = None
    rows = []
    components = []
    statement = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_components and words[0] == "COMPONENTS":
                in_components = True
                continue
            if in_components and words[:2] == ["END", "COMPONENTS"]:
                break
            if not in_components and words[0] == "END" and not statement:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            words, statement = statement, []
            if in_components:
                components.append(read_component(path, words))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                if len(points) != 4:
                    raise CannotRead(f"{path}: DIEAREA is not a rectangle: {' '.join(words)}")
                die = tuple(points)
            elif words[0] == "ROW":
                rows.append(read_row(path, words))
        else:
            if in_components:
                raise CannotRead(f"{path}: COMPONENTS has no END")
    if dbu is None or die is None:
        raise CannotRead(f"{path}: no UNITS or DIEAREA")
    if not components:
        raise CannotRead(f"{path}: no COMPONENTS")
    return dbu, die, rows, components


def read_row(path, words):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    try:
        return {"site": words[2], "x": int(words[3]), "y": int(words[4]),
                "columns": int(words[7]), "lines": int(words[9])}
    except (IndexError, ValueError):
        raise CannotRead(f"{path}: ROW not understood: {' '.join(words)}")


def read_component(path, words):
    if len(words) < 3 or words[0] != "-":
        raise CannotRead(f"{path}: component not understood: {' '.join(words)[:100]}")
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
    if place is None:
        raise CannotRead(f"{path}: component {words[1]} is not placed")
    return {"name": words[1], "master": words[2],
            "x": int(place.group(1)), "y": int(place.group(2)), "orient": place.group(3)}


# SPINE
# Between the top edge of the south row of tiles and the bottom edge of the
# north row

def spine_of(components, macros, dbu, die):
    if TILE_MASTER not in macros:
        raise CannotRead(f"no LEF for {TILE_MASTER}")
    width, height = macros[TILE_MASTER]["size"]
    middle = (die[1] + die[3]) / 2
    south = []
    north = []
    for component in components:
        if component["master"] != TILE_MASTER:
            continue
        sideways = component["orient"] in ("E", "W", "FE", "FW")
        span = round((width if sideways else height) * dbu)
        box = (component["y"], component["y"] + span)
        (south if sum(box) / 2 < middle else north).append(box)
    if not south or not north:
        raise CannotRead(f"{len(south)} tiles below the die's middle and {len(north)} above it, "
                         "so there is no spine between two rows")
    bottom = max(top for _, top in south)
    top = min(bottom_edge for bottom_edge, _ in north)
    if top <= bottom:
        raise CannotRead("the tile rows overlap, so there is no spine between them")
    return bottom, top


def main():
    parser = argparse.ArgumentParser(description="die area and spine utilization of the top")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="the kit's cell and SRAM LEF files and the tile's abstract")
    parser.add_argument("--max-die-area", type=float, required=True, help="in um2")
    options = parser.parse_args()

    macros = {}
    sites = {}
    for path in options.lef:
        read_lef(path, macros, sites)
    dbu, die, rows, components = read_def(options.def_file)
    print(f"top area: {options.def_file}")
    for component in components:
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise CannotRead(f"no LEF size for {component['master']} ({component['name']})")

    # DIE
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    area = width * height
    verdict = area <= options.max_die_area
    print(f"die: {width:.2f} x {height:.2f} um, {area:.1f} um2 (at most {options.max_die_area:g} um2): "
          f"{'PASS' if verdict else 'FAIL'}")

    # SPINE ROWS
    # Rows are cut around the macros and their halos, so their area is the
    # spine's free area
    bottom, top = spine_of(components, macros, dbu, die)
    free_area = 0.0
    spine_rows = 0
    for row in rows:
        if row["site"] not in sites:
            raise CannotRead(f"row on site {row['site']}, which no LEF defines")
        site_width, site_height = sites[row["site"]]
        if bottom <= row["y"] and row["y"] + round(site_height * dbu) * row["lines"] <= top:
            free_area += row["columns"] * row["lines"] * site_width * site_height
            spine_rows += row["lines"]
    if free_area == 0:
        raise CannotRead(f"no rows between {bottom / dbu:.3f} and {top / dbu:.3f} um")
    print(f"spine: {bottom / dbu:.3f} to {top / dbu:.3f} um ({(top - bottom) / dbu:.2f} um), "
          f"{free_area:.1f} um2 free in {spine_rows} row segments")

    # CELLS OF THE TOP
    # Logic cells of the top: tiles, SRAMs, fill, decap and taps left out
    cell_area = 0.0
    outside = []
    for component in components:
        master = macros[component["master"]]
        if not master["class"].startswith("CORE") or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cell_width, cell_height = master["size"]
        if bottom <= component["y"] and component["y"] + round(cell_height * dbu) <= top:
            cell_area += cell_width * cell_height
        else:
            outside.append(component["name"])
    print(f"utilization: {cell_area:.1f} um2 of the top's cells in the spine's {free_area:.1f} um2, "
          f"{100 * cell_area / free_area:.1f}%")
    if outside:
        print(f"note: {len(outside)} cells lie outside the spine, such as {outside[0]}")

    print(f"{1 if verdict else 0} passed, {0 if verdict else 1} failed")
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRead, OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
