"""DAC ports of the top on the tiles' own pins, each driven by a tile buffer.

The top's DAC ports meet nothing at the top but their tile's pin, and the
tile drives each DAC port from a buffer of its own, so that every DAC port
has one buffer cell between it and logic. Sign-off's port-buffer check reads
the tile as a timing view and can't see that buffer; this check reads both
layouts.

    python3 scripts/check_dac_ports.py TOP.def TILE.def
"""
import re
import sys

PORT = re.compile(r"^dac(\d)_(data|marker)\[(\d+)\]$")
TILE_PORT = re.compile(r"^dac_(data|marker)\[(\d+)\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def components(text):
    found = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unparsed component: {statement[:80]}")
        found[words[1].replace("\\", "")] = words[2]
    return found


def nets(text):
    found = {}
    for statement in section(text, "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"unparsed net: {statement[:80]}")
        head = statement.split("+", 1)[0]
        found[words[1].replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in CONNECTION.findall(head)]
    return found


def main(top_def, tile_def):
    failures = []
    top_text = open(top_def).read()
    tile_text = open(tile_def).read()
    top_cells = components(top_text)
    tile_cells = components(tile_text)

    # TOP: each DAC port on its own lane's pin and nothing else
    top_ports = 0
    for name, connections in nets(top_text).items():
        match = PORT.match(name)
        if not match:
            continue
        lane, kind, bit = match.groups()
        top_ports += 1
        tile = f"u_lane{lane}"
        expected = sorted([("PIN", name), (tile, f"dac_{kind}[{bit}]")])
        if sorted(connections) != expected:
            failures.append(f"top net {name} joins {connections}, not only its port and {tile}")
        elif top_cells.get(tile) != "ppg_tile":
            failures.append(f"top net {name}: {tile} is not a ppg_tile")

    # TILE: each DAC port driven by one buffer, and nothing else on the net
    tile_ports = 0
    for name, connections in nets(tile_text).items():
        if not TILE_PORT.match(name):
            continue
        tile_ports += 1
        cells = [(inst, pin) for inst, pin in connections if inst != "PIN"]
        masters = [tile_cells.get(inst, "?") for inst, pin in cells]
        if len(cells) != 1 or not masters[0].startswith("BUF") or cells[0][1] != "Y":
            failures.append(f"tile port {name} is driven by {list(zip(cells, masters))}, not by one buffer")

    if top_ports == 0 or tile_ports == 0:
        failures.append(f"found {top_ports} top DAC ports and {tile_ports} tile DAC ports")
    elif top_ports != 8 * tile_ports:
        failures.append(f"{top_ports} top DAC ports for eight tiles of {tile_ports}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"DAC ports: {top_ports} at the top, {tile_ports} at the tile")
    print(f"{top_ports + tile_ports - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
