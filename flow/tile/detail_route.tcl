source flow/procs.tcl
source flow/tile/common.tcl

set_thread_count 8
read_kit_corners
read_db $out/grt.odb
set ::clock_tree_built 1
read_tile_mode all

# FILL
# Every row is filled before the wires go in, taps kept, so that the router
# sees the decap cells' M1 shapes and keeps its pin access clear of them.
# Each gap takes fill of its neighbours' threshold voltage, so the kit's
# fill cells are given in all three.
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
# On the global routes of the last stage, M2 to M6.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/route_antenna.rpt

# The pin keep-out's obstructions have steered the router and are taken out
# (flow/pin_keepout.tcl)
source flow/pin_keepout.tcl
pin_keepout_remove
save_stage route
