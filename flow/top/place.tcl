source flow/procs.tcl

read_kit SS
read_db $out/stitch.odb
read_mode all 1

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
