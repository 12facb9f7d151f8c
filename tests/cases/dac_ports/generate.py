"""Writes the DAC port case: a tile with two DAC ports, each from a buffer,
and a top whose eight tiles carry them to its ports directly.

    python3 tests/cases/dac_ports/generate.py tests/cases/dac_ports
"""
import os
import sys

folder = sys.argv[1]
tile_ports = ["dac_data[0]", "dac_marker[0]"]

tile = ["VERSION 5.8 ;", "DESIGN ppg_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
        "COMPONENTS 3 ;",
        "    - output0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
        "    - output1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;",
        "    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;",
        "END COMPONENTS", f"NETS {len(tile_ports) + 1} ;"]
for index, port in enumerate(tile_ports):
    tile.append(f"    - {port} ( PIN {port} ) ( output{index} Y ) + USE SIGNAL ;")
tile += ["    - data ( logic0 Y ) ( output0 A ) ( output1 A ) + USE SIGNAL ;", "END NETS", "END DESIGN"]

top = ["VERSION 5.8 ;", "DESIGN ppg_top ;", "UNITS DISTANCE MICRONS 1000 ;",
       "COMPONENTS 9 ;"]
top += [f"    - u_lane{lane} ppg_tile + FIXED ( {lane * 10000} 0 ) N ;" for lane in range(8)]
top += ["    - spare0 BUFx2_ASAP7_75t_R + PLACED ( 0 90000 ) N ;", "END COMPONENTS",
        f"NETS {8 * len(tile_ports)} ;"]
for lane in range(8):
    for port in tile_ports:
        name = port.replace("dac_", f"dac{lane}_")
        top.append(f"    - {name} ( PIN {name} ) ( u_lane{lane} {port} ) + USE SIGNAL ;")
top += ["END NETS", "END DESIGN"]

for name, lines in (("tile.def", tile), ("top.def", top)):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
