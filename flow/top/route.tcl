source flow/procs.tcl
source flow/top/common.tcl

set_thread_count 6
read_top_corners
read_db $out/cts.odb
set ::clock_tree_built 1
read_top_mode all
file delete $out/grt.timing.txt $out/grt_congestion.rpt

# LAYERS
# Signals route on M2 to M7 and the trees on M4 to M7; M8 and M9 carry only
# the power meshes.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt_first all $out/grt.timing.txt

# REPAIR ON ROUTES
# Hold takes a margin of 15 ps here. Flat, the mean arrival that an input
# port counts from takes in the tiles' own registers, and scan_in[0] to [2]
# read 2 to 3 ps nearer their hold limit than the top does alone, under the
# 10 ps that the flat check keeps at FF.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold_listed 15 $out/grt.hold_buffers.txt
report_corners grt_repaired all $out/grt.timing.txt

# Shift hold keeps the same 15 ps in both grades. Its port budgets are
# moved to where flat timing counts them from (flat_port_hold in
# flow/top/common.tcl): with one fixed margin and the top's own reference,
# flat shift hold on the scan_in ports read 6.4 ps under the top alone in
# the 1.1 GHz grade, and that grade kept 25 ps on every shift path (1,021
# hold buffers), where only the ports needed it.
set shift_hold_margin 15
set_mode shift
read_top_mode shift
flat_port_hold
estimate_parasitics -global_routing
repair_hold_listed $shift_hold_margin $out/grt.shift_hold_buffers.txt
report_corners grt_repaired shift $out/grt.timing.txt

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_corners grt shift $out/grt.timing.txt
save_stage grt
