#!/usr/bin/env python3

import re
import sys

USAGE = """usage: scan_chains.py tile TILE_CHAINS OUT
       scan_chains.py top TOP_CHAINS TILE_CHAINS TOP_NETLIST OUT"""
RING_ORDER = [0, 1, 2, 3, 7, 6, 5, 4]
CHAIN_LINE = re.compile(r"^chain (\d) phase (\d) length (\d+) inversions (\d+)$")


class CheckError(Exception):
    pass


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                chain, phase, length, inversions = map(int, match.groups())
                if chain in chains:
                    raise CheckError(f"{path}:{number}: chain {chain} listed twice")
                if phase != chain // 2:
                    raise CheckError(f"{path}:{number}: chain {chain} on phase {phase}, {chain // 2} expected")
                current = {"phase": phase, "length": length, "inversions": inversions, "cells": []}
                chains[chain] = current
            elif line.startswith("  ") and current is not None and line.strip():
                current["cells"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(8)):
        raise CheckError(f"{path}: chains {sorted(chains)}, 0 to 7 expected")
    for chain, entry in chains.items():
        registers = entry["cells"][:-1]
        if len(registers) != entry["length"]:
            raise CheckError(f"{path}: chain {chain} lists {len(registers)} registers for length {entry['length']}")
        if not entry["cells"] or not entry["cells"][-1].startswith(f"u_lockup{chain}/"):
            raise CheckError(f"{path}: chain {chain} does not end on u_lockup{chain}")
    return chains


# NETLIST

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_connections(text):
    """Pin to list of nets (most significant first) of one instance."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text):
        pin, value = match.groups()
        if value.startswith("{"):
            nets = [unescape(item) for item in value[1:-1].split(",")]
        else:
            nets = [unescape(value)] if value else []
        pins[pin] = nets
    return pins


def read_netlist(path, module):
    """Instances of one module as name -> (cell, pins), and assigns."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise CheckError(f"{path}: module {module} has no end")
    body = text[text.find(";", start.end()) + 1:end]
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            continue
        if keyword == "assign":
            match = re.match(r"assign (\S+(?: \[\d+\])?) = (\S+)$", statement)
            if not match:
                raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
            assigns[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        instances[unescape(name)] = (cell, split_connections(connections))
    return instances, assigns


class Netlist:
    def __init__(self, path, module):
        self.instances, self.assigns = read_netlist(path, module)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin in self.output_pins(cell, pins):
                for index, net in enumerate(reversed(pins[pin])):
                    self.drivers[net] = (name, pin, index)

    @staticmethod
    def output_pins(cell, pins):
        if cell == "ppg_tile":
            return [pin for pin in pins if pin in ("scan_out", "sym_credit", "ring_out_data",
                                                  "ring_out_valid", "ring_out_frame", "dac_data",
                                                  "dac_marker")]
        if cell.startswith("fakeram"):
            return ["rd_out"] if "rd_out" in pins else []
        return [pin for pin in pins if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN")]

    def trace_back(self, net):
        """Driver of a net behind buffers and inverters, and the inverter count."""
        inversions = 0
        for _ in range(1000):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return None, None, None, inversions, net
            name, pin, index = self.drivers[net]
            cell, pins = self.instances[name]
            if re.match(r"(BUF|HB)\w*_ASAP7", cell):
                net = pins["A"][0]
                continue
            if re.match(r"INV\w*_ASAP7", cell):
                inversions += 1
                net = pins["A"][0]
                continue
            return name, pin, index, inversions, net
        raise CheckError(f"buffer loop behind {net}")

    def pin_net(self, name, pin, index=0):
        cell, pins = self.instances[name]
        nets = pins.get(pin)
        if not nets:
            raise CheckError(f"{name} has no {pin} connection")
        return nets[len(nets) - 1 - index]


# A top chain is the top's own segment, chain k of every tile in ring order
# and the exit register. The wiring between them is traced in the netlist,
# so that an inverter or a lane out of order there is seen.
def top_chain(netlist, chain, segment, tile):
    """Lanes in chain order and the inversions outside the registers."""
    driver, pin, index, inversions, net = netlist.trace_back(f"scan_out[{chain}]")
    if driver is None or pin != "QN" or not netlist.instances[driver][0].startswith("SDFH"):
        raise CheckError(f"chain {chain}: scan_out[{chain}] is not driven by a scan register ({driver})")
    exit_register = driver
    glue = inversions + 1

    # Back from the exit register's scan input through the lanes
    lanes = []
    data = netlist.pin_net(exit_register, "SI")
    while True:
        driver, pin, index, inversions, net = netlist.trace_back(data)
        glue += inversions
        if driver is None:
            raise CheckError(f"chain {chain}: no driver behind {data}")
        cell = netlist.instances[driver][0]
        if cell == "ppg_tile" and pin == "scan_out" and index == chain:
            lanes.insert(0, int(driver.replace("u_lane", "")))
            data = netlist.pin_net(driver, "scan_in", chain)
            continue
        if driver == segment["cells"][-1] and pin == "Q":
            break
        raise CheckError(f"chain {chain}: {driver}.{pin} reached, a lane or u_lockup{chain} expected")
    if lanes != RING_ORDER:
        raise CheckError(f"chain {chain}: lanes {lanes}, ring order {RING_ORDER} expected")

    length = segment["length"] + len(lanes) * tile["length"] + 1
    inversions = segment["inversions"] + len(lanes) * tile["inversions"] + glue
    return exit_register, lanes, length, inversions


def main(argv):
    if len(argv) == 4 and argv[1] == "tile":
        chains = read_chain_file(argv[2])
        lines = [f"chain {chain} length {entry['length']} inversions {entry['inversions']}"
                 for chain, entry in sorted(chains.items())]
        out = argv[3]
    elif len(argv) == 6 and argv[1] == "top":
        segments = read_chain_file(argv[2])
        tiles = read_chain_file(argv[3])
        netlist = Netlist(argv[4], "ppg_top")
        lines = []
        for chain in range(8):
            exit_register, lanes, length, inversions = top_chain(netlist, chain, segments[chain], tiles[chain])
            lines.append(f"# chain {chain}: top {segments[chain]['length']}, lanes "
                         f"{' '.join(map(str, lanes))} of {tiles[chain]['length']}, exit {exit_register}")
            lines.append(f"chain {chain} length {length} inversions {inversions}")
        out = argv[5]
    else:
        print(USAGE, file=sys.stderr)
        return 2
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (CheckError, OSError) as error:
        print(f"CHECK FAIL: {error}", file=sys.stderr)
        sys.exit(1)
