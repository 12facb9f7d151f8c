source flow/procs.tcl

read_kit SS
read_db $out/stitch.odb
read_mode all 1

# ROUTING LAYERS
# Signals stay on M2 to M6, where the level's pins and grid leave them room;
# the clock trees use the upper layers of that range. Placement reads the
# same setting for its congestion estimate.
set_routing_layers -signal M2-M6 -clock M4-M6

# PLACEMENT
# The flow's merged mode times functional and shift paths together, so the
# scan enable and scan wires are placed and buffered as well.
global_placement -timing_driven -skip_initial_place -density 0.65
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
save_stage place
