source flow/procs.tcl

# Abstract and slow-corner timing model of the tile for the top, from its
# placement until the tile is routed. The model is written without the port
# drivers of the constraints, which it would count into every arc.
read_kit SS
read_db $out/place.odb
set ports_without_drivers 1
read_mode all 1
estimate_parasitics -placement
write_abstract_lef $out/ppg_tile.lef
write_timing_model -library_name ppg_tile_SS $out/ppg_tile_SS.lib
