source flow/tile/common.tcl

# Kit, SRAM and tile views of the slow and fast corners in one session. Each
# tile view was written in a session of its own corner.
proc read_top_corners {} {
    global kit_tech_lef kit_cell_lefs kit_sram_lef kit_sram_lib kit_libs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
    read_lef $::tile_dir/ppg_tile.lef
    define_corners slow fast
    foreach {corner library} {slow SS fast FF} {
        foreach lib $kit_libs($library) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $kit_sram_lib
        read_liberty -corner $corner $::tile_dir/ppg_tile_$library.lib
    }
}

# Constraints of one mode, with the clock wires estimated on M5 as at the
# tile. In the merged mode the group muxes get clock gating checks on their
# select, which changes only while every clock is parked low; they are
# dropped as at the tile, once the timer has inferred them.
proc read_top_mode {mode} {
    read_mode $mode 1
    set_wire_rc -clock -layer M5
    if {$mode eq "all"} {
        worst_slack -max
        set_false_path -to [get_pins {u_core_clock_mux*/u_select/A2 u_core_clock_mux*/u_select/B2
            u_ring_clock_mux*/u_select/A2 u_ring_clock_mux*/u_select/B2}]
        # scan_en is held by case analysis in every real mode, so no shift
        # clock ever captures it
        set_false_path -from [get_ports scan_en] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

        # The merged mode times scan_in against the shift phases alone. In
        # func and capture the register that begins a chain on clk takes
        # scan_in against clk with half a period, and chains 2 and 3 begin
        # in column 1, some 200 um from the pins, so that budget is added.
        set core [at_mean_arrival clk]
        set ring_starts [own_registers ring_clk]
        foreach port [get_ports {scan_in[*]}] {
            set starts [get_fanout -from $port -endpoints_only -only_cells -flat]
            if {[llength [lmap cell $starts { if {$cell ni $ring_starts} continue; set cell }]]} {
                continue
            }
            set_input_delay {*}$core -max 500 -add_delay $port
            set_input_delay {*}$core -min 0 -add_delay $port
        }
    }
}
