# Technology, cells and the Liberty of the slow and fast corners in one session
proc read_kit_corners {} {
    global kit_tech_lef kit_cell_lefs kit_libs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach {corner library} {slow SS fast FF} {
        foreach lib $kit_libs($library) {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints of one mode with the estimates of the flow. The clock wires are
# estimated on M5, where the tree is routed: the platform's clock value
# (51 ohm/um) is nearly three times M5's resistance.
#
# The merged mode times scan_en against the shift phases, which gives the
# group muxes clock gating checks that no real mode has: their select changes
# only while every clock is parked low. The timer infers gating checks only
# once it has timed the design, so it does that first.
proc read_tile_mode {mode} {
    read_mode $mode 1
    set_wire_rc -clock -layer M5
    if {$mode eq "all"} {
        worst_slack -max
        set_false_path -to [get_pins {u_clk_mux*/u_select/A2 u_clk_mux*/u_select/B2
            u_ring_clk_mux*/u_select/A2 u_ring_clk_mux*/u_select/B2}]
    }
}

# Worst setup and hold slack, and TNS, of each corner: one line each
proc report_corners {stage mode file} {
    set channel [open $file a]
    foreach corner {slow fast} {
        set line [format "timing %s %s %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, hold TNS %.1f ps" \
            $stage $mode $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Hold repair at both corners; the buffers it adds are listed in the file, so
# that their share of the area can be counted on the final tile
proc repair_hold_listed {margin file} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin
    set channel [open $file w]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $channel "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $channel
}
