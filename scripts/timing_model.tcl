source flow/procs.tcl

# Timing model of a placed level at one corner (CORNER from the environment),
# beside the slow one that the abstract step writes. One corner is loaded per
# session, so that each view keeps its own clock-to-output, and the port
# drivers stay out of the arcs.
set corner $::env(CORNER)
read_kit $corner
read_db $out/place.odb
set ports_without_drivers 1
read_mode all 1
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
