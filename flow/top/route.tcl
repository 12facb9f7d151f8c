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

# A faster grade keeps 25 ps in shift mode. In the 1.1 GHz grade, repaired
# to 15 ps, scan_in[3] into u_seq5/pattern_length[4] read +13.5 ps on the
# final top at FF and +7.1 ps flat, where scan_clk1's mean arrival came
# 6.5 ps earlier: flat stood 6.4 ps below the top alone and routing took
# 1.5 ps. 25 ps leaves about 7 ps over the flat check's 10 ps should that
# gap move with the new buffers. The 1.0 GHz grade keeps its 15 ps.
set shift_hold_margin 15
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set shift_hold_margin 25
}
set_mode shift
read_top_mode shift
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
