source flow/procs.tcl
source flow/top/common.tcl

set_thread_count 6
read_top_corners
read_db $out/grt.odb
set ::clock_tree_built 1
read_top_mode all

# FILL
# As at the tile: every row is filled before the wires go in, taps kept, in
# the threshold voltage of the neighbours.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell $kit_fill_cells {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# On the global routes of the last stage, M2 to M7. M8 and M9 carry only the
# power meshes.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/route_antenna.rpt
save_stage route
