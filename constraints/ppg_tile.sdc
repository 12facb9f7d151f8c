# Times in ps, capacitance in fF. The mode comes from SIGNOFF_MODE (func,
# capture or shift); the layout flow sets it to all, which holds no mode and
# times functional and shift clocks side by side.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set shift_clocks [expr {$mode in {shift all}}]
set func_clocks [expr {$mode in {func capture all}}]

# CLOCKS
# The period of clk is the first clock of the design file, the one place
# where a speed grade states it. GRADE (1100, say) names the grade's file.
set grade ""
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
set design_file designs/ppg_tile[expr {$grade eq "" ? "" : "_$grade"}].json
set channel [open $design_file]
set design_text [read $channel]
close $channel
if {![regexp {"clocks":\s*\[\s*\{\s*"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> period_ns]} {
    error "$design_file: the first clock is not clk with a period"
}
set period [expr {round($period_ns * 1000)}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {$shift_clocks} {
    foreach phase {0 1 2 3} {
        set rise [expr {2500 * $phase}]
        create_clock -name scan_clk$phase -period 10000 \
            -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk$phase]
    }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The layout flow sees both clocks of every group mux at once. Only one of
# them passes a mux in any mode, so functional and shift clocks never meet.
if {$mode eq "all"} {
    set_clock_groups -logically_exclusive \
        -group {clk ring_clk} \
        -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODES
switch $mode {
    func {
        # Functional mode: group muxes pass clk and ring_clk, clock gates follow their enables
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        # The tester parks the shift clocks low outside shift
        set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
    }
    capture {
        # Capture: test mode with the muxes on clk and ring_clk, pulses from the clock controller
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        # The tester parks the shift clocks low outside shift
        set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
    }
    shift {
        # Shift: every group mux passes its scan phase and the clock gates are open
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
        # The clock controller holds clk and ring_clk low while the chains
        # shift. The group muxes are built with a consensus term against
        # glitches, through which a running clk would still be timed.
        set_case_analysis 0 [get_ports {clk ring_clk}]
    }
}

# PORT DRIVERS AND LOADS
if {![info exists ::ports_without_drivers] || !$::ports_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set symbol_inputs [get_ports {sym_data[*] sym_valid sym_sync rst_n}]
set symbol_outputs [get_ports sym_credit]
set dac_outputs [get_ports {dac_data[*] dac_marker[*]}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_frame ring_rst_n}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_frame}]
set test_inputs [get_ports {scan_mode scan_en}]

# Budgets at the tile's edge, as shares of the period:
#  - Symbol port: register to register across the edge, the sequencer's
#    register beside the tile's input register. Each side gets half the
#    period, the top's half including its wire.
#  - Ring port: a hop from one tile's output register through the top's wires
#    to the next tile's input register, up to one tile width away. Each tile
#    keeps a quarter and the wire has the rest (7500 in and out).
#  - Scan chains: a chain leaves through a lockup latch that opens at the
#    falling edge, so a hop has the half period from there to the next rising
#    edge: 20% in the sending tile, 10% on the top's wires and 20% in the
#    receiving tile. Inputs arrive between 50% and 80% of the period, outputs
#    owe 30%. The shares are the same at 1 GHz in functional and capture
#    mode, where the chains hold still but their paths are timed all the same.
#  - Scan enable and scan mode: half the period, as the symbol port.
#  - Shift mode: registers behind any port may be on any phase, and a phase is
#    2.5 ns from the next one. Functional ports are timed against all four
#    phases with half of that (1250) on each side.
#  - DAC port: 400 after the mean clock arrival, by the serializer's budget,
#    which is the same for every speed grade.

# PORTS IN FUNCTIONAL AND CAPTURE MODE
if {$func_clocks} {
    set core [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]
    set_input_delay {*}$core -max [expr {0.5 * $period}] $symbol_inputs
    set_input_delay {*}$core -min 0 $symbol_inputs
    set_output_delay {*}$core -max [expr {0.5 * $period}] $symbol_outputs
    set_output_delay {*}$core -min 0 $symbol_outputs
    set_output_delay {*}$core -max 400 $dac_outputs
    set_output_delay {*}$core -min 0 $dac_outputs
    set_input_delay {*}$ring -max 7500 $ring_inputs
    set_input_delay {*}$ring -min 0 $ring_inputs
    set_output_delay {*}$ring -max 7500 $ring_outputs
    set_output_delay {*}$ring -min 0 $ring_outputs
}
if {$mode in {func capture}} {
    set_input_delay {*}$core -max [expr {0.5 * $period}] $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    # The lockup latches run on the group clocks, so in these modes they open
    # at the falling edge of clk. The next tile's first scan register takes
    # its functional input while scan_en is 0, so the hop only has to settle
    # within the period, and scan_out keeps 10% of it for the top's wire.
    set_input_delay {*}$core -max [expr {0.8 * $period}] [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min [expr {0.5 * $period}] [get_ports {scan_in[*]}]
    set_output_delay {*}$core -max [expr {0.1 * $period}] [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
}

# Before the chains are stitched, scan_in reaches scan_out only through the
# lockup latch, a path that stitching removes; synthesis and the floorplan
# see that netlist and set chains_stitched to 0.
if {[info exists ::chains_stitched] && !$::chains_stitched} {
    set_false_path -from [get_ports {scan_in[*]}]
}

# PORTS IN SHIFT MODE
if {$shift_clocks} {
    foreach chain {0 1 2 3 4 5 6 7} {
        set phase [at_mean_arrival scan_clk[expr {$chain / 2}]]
        set_input_delay {*}$phase -max 8000 [get_ports scan_in\[$chain\]]
        set_input_delay {*}$phase -min 5000 [get_ports scan_in\[$chain\]]
        set_output_delay {*}$phase -max 3000 [get_ports scan_out\[$chain\]]
        set_output_delay {*}$phase -min 0 [get_ports scan_out\[$chain\]]
    }
}
if {$shift_clocks} {
    set phase_inputs $test_inputs
    set phase_outputs {}
    if {$mode eq "shift"} {
        set phase_inputs [concat $symbol_inputs $ring_inputs $test_inputs]
        set phase_outputs [concat $symbol_outputs $dac_outputs $ring_outputs]
    }
    set add {}
    foreach phase {0 1 2 3} {
        set edge [at_mean_arrival scan_clk$phase]
        set_input_delay {*}$edge -max 1250 {*}$add $phase_inputs
        set_input_delay {*}$edge -min 0 -add_delay $phase_inputs
        if {[llength $phase_outputs]} {
            set_output_delay {*}$edge -max 1250 {*}$add $phase_outputs
            set_output_delay {*}$edge -min 0 -add_delay $phase_outputs
        }
        set add -add_delay
    }
}

# CLOCK-DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. The only paths between their registers
# are toggles into the first stage of a two-stage synchronizer and held words
# that the receiving side loads two or more of its cycles after the
# synchronized toggle has changed. One core period bounds each such path, so
# a held word has settled before its toggle can leave the synchronizer.
# Hold has no meaning between the two clocks. In shift mode both stop and every
# register shifts on its phase, so nothing crosses.
if {$func_clocks} {
    set core_registers [all_registers -clock clk]
    set ring_registers [all_registers -clock ring_clk]

    # Ring to core: request toggles, the ring reset's release and the held
    # copies of the registers
    set_max_delay $period -ignore_clock_latency -from $ring_registers -to $core_registers
    set_false_path -hold -from $ring_registers -to $core_registers

    # Core to ring: acknowledge and snapshot toggles and the status snapshots
    set_max_delay $period -ignore_clock_latency -from $core_registers -to $ring_registers
    set_false_path -hold -from $core_registers -to $ring_registers
}
