source flow/procs.tcl

read_kit SS
read_db $out/stitch.odb
read_mode all 1

# ROUTING LAYERS
# Signals stay on M2 to M7, where the level's pins and grid leave them room;
# the clock trees use the upper layers of that range. Placement reads the
# same setting for its congestion estimate.
set_routing_layers -signal M2-M7 -clock M4-M7

# PLACEMENT
# The flow's merged mode times functional and shift paths together, so the
# scan enable and scan wires are placed and buffered as well. The SRAMs close
# M1 to M4 over a quarter of each column of the spine, so placement also
# judges its global routes and spreads cells where they crowd the tracks
# past the SRAMs.
global_placement -timing_driven -routability_driven -skip_initial_place -density 0.65
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
save_stage place
