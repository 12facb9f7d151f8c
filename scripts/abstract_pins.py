#!/usr/bin/env python3
"""Joins the tile's two abstracts: merged obstructions over the body, and the
shapes as drawn in bands along the notch's inner edges, where the DAC pins
are, and along each outer edge that has pins, less the pins' own wires.

    python3 scripts/abstract_pins.py MERGED.lef DRAWN.lef OUT.lef

Merged obstructions swallow a pin and the tracks beside it where the tile's
wires run close, and the top's landing wires could not leave those pins
cleanly. Drawn shapes everywhere make the abstract 50 times larger, and the
sign-off routing check of the top then runs out of time. Inside the band,
the drawn abstract lists the pin net's own wires under each pin as
obstructions too; they are metal of the pin's net, which the pin already
shows, and are dropped. Along the outer edges, merged obstructions join the
pins of a row into one band whose corners fall inside the end-of-line
keep-out of the row's end pins; drawn shapes there show only metal that is
there, and the tile's flow keeps that keep-out free of metal.
"""
import re
import sys

BAND = 1.08
RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def read(path):
    lines = open(path).read().splitlines(keepends=True)
    size = None
    pins = []
    obstructions = []
    obs_start = obs_end = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        match = SIZE.match(line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            continue
        if pin and words == ["END", pin]:
            pin = None
            continue
        if line.strip() == "OBS":
            obs_start = index
            continue
        if obs_start is not None and obs_end is None and line.strip() == "END":
            obs_end = index
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        inside_obs = obs_start is not None and obs_end is None
        if not (pin or inside_obs):
            continue
        match = RECT.match(line)
        if match:
            box = tuple(float(value) for value in match.groups()[1:])
            (pins if pin else obstructions).append((layer, box))
        elif inside_obs and line.strip() and not line.strip().startswith("LAYER"):
            raise ValueError(f"{path}:{index + 1}: unread obstruction line: {line.strip()}")
    if size is None or obs_start is None or obs_end is None or not pins:
        raise ValueError(f"{path}: no SIZE, OBS section or pin shapes")
    return lines, size, pins, obstructions, obs_start, obs_end


def minus(box, cut):
    x1, y1, x2, y2 = box
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [box]
    pieces = []
    if x1 < a1:
        pieces.append((x1, y1, a1, y2))
    if a2 < x2:
        pieces.append((a2, y1, x2, y2))
    middle_x1, middle_x2 = max(x1, a1), min(x2, a2)
    if y1 < b1:
        pieces.append((middle_x1, y1, middle_x2, b1))
    if b2 < y2:
        pieces.append((middle_x1, b2, middle_x2, y2))
    return pieces


def clip(box, area):
    x1, y1, x2, y2 = max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def main(merged_path, drawn_path, out_path):
    lines, size, pins, merged, obs_start, obs_end = read(merged_path)
    _, drawn_size, _, drawn, _, _ = read(drawn_path)
    if drawn_size != size:
        raise ValueError(f"{drawn_path} is {drawn_size}, {merged_path} is {size}")

    # Bands along the notch's upright and level inner edges, and along each
    # outer edge over the span of its pins
    width, height = size
    upright = (width / 2 - BAND, height / 2 - BAND, width / 2, height)
    level = (width / 2, height / 2 - BAND, width, height / 2)
    bands = [upright, level]
    edges = (
        (lambda box: box[1] == 0, lambda x1, y1, x2, y2: (x1 - BAND, 0, x2 + BAND, BAND)),
        (lambda box: box[3] == height, lambda x1, y1, x2, y2: (x1 - BAND, height - BAND, x2 + BAND, height)),
        (lambda box: box[0] == 0, lambda x1, y1, x2, y2: (0, y1 - BAND, BAND, y2 + BAND)),
        (lambda box: box[2] == width, lambda x1, y1, x2, y2: (width - BAND, y1 - BAND, width, y2 + BAND)),
    )
    for on_edge, band_of in edges:
        row = [box for _, box in pins if on_edge(box)]
        if row:
            band = band_of(min(box[0] for box in row), min(box[1] for box in row),
                           max(box[2] for box in row), max(box[3] for box in row))
            band = clip(band, (0, 0, width, height))
            if any(clip(band, other) for other in bands):
                raise ValueError(f"the band {band} of an outer edge meets another band")
            bands.append(band)

    shapes = []
    for layer, box in merged:
        pieces = [box]
        for band in bands:
            pieces = [rest for piece in pieces for rest in minus(piece, band)]
        shapes.extend((layer, piece) for piece in pieces)
    kept_drawn = dropped = 0
    for layer, box in drawn:
        for index, area in enumerate(bands):
            part = clip(box, area)
            if part is None:
                continue
            parts = [part] if index != 1 else minus(part, upright)
            for piece in parts:
                if any(pin_layer == layer and pin[0] <= piece[0] and pin[1] <= piece[1]
                       and piece[2] <= pin[2] and piece[3] <= pin[3] for pin_layer, pin in pins):
                    dropped += 1
                    continue
                shapes.append((layer, piece))
                kept_drawn += 1

    body = ["  OBS\n"]
    current = None
    for layer, box in shapes:
        if layer != current:
            body.append(f"    LAYER {layer} ;\n")
            current = layer
        body.append("     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;\n")
    body.append(lines[obs_end])
    with open(out_path, "w") as channel:
        channel.writelines(lines[:obs_start] + body + lines[obs_end + 1:])
    print(f"abstract: {len(merged)} merged obstructions outside {len(bands)} pin bands, {kept_drawn} drawn shapes "
          f"inside them, {dropped} pin wires dropped")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
