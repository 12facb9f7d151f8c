source flow/procs.tcl
source flow/tile/common.tcl

# Timing model of the routed tile at one corner, CORNER from the environment
# (SS, TT or FF), written to LIBERTY from sign-off's parasitics (SPEF), and at
# SS its abstract. One corner is loaded, or every model would take the slow
# corner's clock-to-output. The constraints are read without their port
# drivers, which the model would count into every arc.
#
# The derates stay loaded. The writer then takes each input's setup and hold
# from the derated paths (data late and capture clock early for setup, the
# other way for hold), so the checks carry the tile's own OCV. It writes the
# clock-to-output arcs from nominal delays whatever the derates, and the
# instance's cell derate at the top scales those exactly as flat timing
# would, since every cell and net of a path takes the same 5%.
set corner $::env(CORNER)
set_thread_count 8
read_kit $corner
read_db $out/final.odb
set ::clock_tree_built 1
set ports_without_drivers 1
read_tile_mode all
read_spef $::env(SPEF)

# The group muxes' select (scan_en) changes only while every clock is
# parked low, and the constraints make their inferred clock gating checks
# false; the model writer keeps such checks all the same (it leaves out
# exceptions with -to), and in the 1.0 GHz grade of release 1.1 the one on
# the ring clock's mux set scan_en's setup to ring_clk 45 ps tighter than
# any path (SS), where in the 1.1 GHz grade a real path was tighter still
# and hid it. The checks are left out of the model as the constraints leave
# them out of timing.
set_disable_inferred_clock_gating [get_cells {u_clk_mux*/u_select u_ring_clk_mux*/u_select}]
write_timing_model -library_name ppg_tile_$corner -cell_name ppg_tile $::env(LIBERTY)

# ABSTRACT
# The notch's obstructions are the serializer's room, and those at the
# boundary pins' end-of-line keep-out only steered the router: they are
# taken out of this session's copy so that the abstract shows metal alone.
# It is written twice, merged and as drawn: make joins them, drawn shapes
# only in bands along the notch's inner edges and along the pin row of the
# bottom edge, since merged ones there swallow DAC pins and join the pins of
# a row into one obstruction (scripts/abstract_pins.py).
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    write_abstract_lef $out/ppg_tile_merged.lef
    write_abstract_lef -bloat_factor 0 $out/ppg_tile_shapes.lef
}
