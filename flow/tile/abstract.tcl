source flow/procs.tcl

# Abstract of the tile for the top, from its placement until the tile is routed
read_kit SS
read_db $out/place.odb
write_abstract_lef $out/ppg_tile.lef
