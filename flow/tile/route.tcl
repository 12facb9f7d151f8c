source flow/procs.tcl
source flow/tile/common.tcl

set_thread_count 8
read_kit_corners
read_db $out/cts.odb
set ::clock_tree_built 1
read_tile_mode all
file delete $out/grt.timing.txt $out/grt_congestion.rpt

source flow/tile/notch_pins.tcl

# PIN KEEP-OUT
# The end-of-line keep-out of a wire landing on each boundary pin is kept
# free of the tile's metal (flow/pin_keepout.tcl). Wires come from below the
# die and from the notch, whose M4 obstruction gives its box.
source flow/pin_keepout.tcl
set rooms {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4"} {
        lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
pin_keepout_obstructions $kit_tech_lef $rooms

# LAYERS
# Signals route on M2 to M6, M1 only for pin access, and the tree on M4 to
# M6 where its estimate was made. The platform keeps a quarter of every
# layer's tracks for the router's detail.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt_first all $out/grt.timing.txt

# REPAIR ON ROUTES
# Setup and hold are repaired once more on the routed estimates, and the
# routes of the touched nets are updated.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold_listed 5 $out/grt.hold_buffers.txt
report_corners grt_repaired all $out/grt.timing.txt

# Hold in shift mode, as after the tree
set_mode shift
read_tile_mode shift
estimate_parasitics -global_routing
repair_hold_listed 5 $out/grt.shift_hold_buffers.txt
report_corners grt_repaired shift $out/grt.timing.txt

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so the check counts nothing; it runs so
# that a platform with rules shows its violations here.
check_antennas -report_file $out/grt_antenna.rpt

estimate_parasitics -global_routing
report_design_area
report_corners grt shift $out/grt.timing.txt
save_stage grt
