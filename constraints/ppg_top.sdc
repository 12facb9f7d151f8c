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
set design_file designs/ppg_top[expr {$grade eq "" ? "" : "_$grade"}].json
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

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeram_256x64]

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
        # The tester holds both resets inactive while the chains shift; their
        # registers sit on three different phases
        set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
    }
}

# PORT DRIVERS AND LOADS
if {![info exists ::ports_without_drivers] || !$::ports_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set host_inputs [get_ports {host_in_data[*] host_in_valid host_in_frame}]
set host_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid host_out_frame}]
set dac_outputs [get_ports {dac*_data[*] dac*_marker[*]}]
set test_inputs [get_ports {scan_mode scan_en}]

# Budgets at the die's edge: half the period of the port's clock, in and
# out, for the host port, the tester port and the resets. The DAC pins lie
# on the tiles' own pins, so their 400 after the mean clock arrival is the
# tiles' output delay seen again here.

# The top's own registers of a clock; the tiles and SRAMs are timed at
# their pins against their own clocks
proc own_registers {clock} {
    set found {}
    foreach cell [all_registers -clock $clock] {
        if {![get_property $cell is_macro]} {
            lappend found $cell
        }
    }
    return $found
}

# PORTS IN FUNCTIONAL AND CAPTURE MODE
if {$func_clocks} {
    set core [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]
    set_input_delay {*}$ring -max 5000 $host_inputs
    set_input_delay {*}$ring -min 0 $host_inputs
    set_output_delay {*}$ring -max 5000 $host_outputs
    set_output_delay {*}$ring -min 0 $host_outputs
    set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$ring -max 5000 [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
    set_output_delay {*}$core -max 400 $dac_outputs
    set_output_delay {*}$core -min 0 $dac_outputs
}
if {$mode in {func capture}} {
    set_input_delay {*}$core -max [expr {0.5 * $period}] $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs

    # The tester holds scan_in still outside shift, and only the register
    # that begins the chain takes it. A chain that begins in the register
    # node's ring side is timed against ring_clk, with the host port's
    # budget, and the others against clk.
    set ring_starts [own_registers ring_clk]
    foreach port [get_ports {scan_in[*]}] {
        set reference $core
        set budget [expr {0.5 * $period}]
        foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
            if {$cell in $ring_starts} {
                set reference $ring
                set budget 5000
            }
        }
        set_input_delay {*}$reference -max $budget $port
        set_input_delay {*}$reference -min 0 $port
    }
    set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
}

# Before the chains are stitched, scan_in reaches the first lane only
# through the lockup latch, a path that stitching removes; synthesis and the
# floorplan see that netlist and set chains_stitched to 0.
if {[info exists ::chains_stitched] && !$::chains_stitched} {
    set_false_path -from [get_ports {scan_in[*]}]
}

# PORTS IN SHIFT MODE
# Chain k enters and leaves on its own phase. The host port's registers (the
# ring master) shift on phase 2, so the port is timed against that phase.
if {$shift_clocks} {
    foreach chain {0 1 2 3 4 5 6 7} {
        set phase [at_mean_arrival scan_clk[expr {$chain / 2}]]
        set_input_delay {*}$phase -max 5000 [get_ports scan_in\[$chain\]]
        set_input_delay {*}$phase -min 0 [get_ports scan_in\[$chain\]]
        set_output_delay {*}$phase -max 5000 [get_ports scan_out\[$chain\]]
        set_output_delay {*}$phase -min 0 [get_ports scan_out\[$chain\]]
    }
    set tester [at_mean_arrival scan_clk0]
    set_input_delay {*}$tester -max 5000 $test_inputs
    set_input_delay {*}$tester -min 0 $test_inputs
}
if {$mode eq "shift"} {
    set phase2 [at_mean_arrival scan_clk2]
    set_input_delay {*}$phase2 -max 5000 [concat $host_inputs [get_ports {rst_n ring_rst_n}]]
    set_input_delay {*}$phase2 -min 0 [concat $host_inputs [get_ports {rst_n ring_rst_n}]]
    set_output_delay {*}$phase2 -max 5000 [concat $host_outputs $dac_outputs]
    set_output_delay {*}$phase2 -min 0 [concat $host_outputs $dac_outputs]

    # While the chains shift the DAC ports carry scan data, which the
    # serializer does not take, from whichever phase holds a tile's DAC
    # registers. Only their hold is kept.
    set_false_path -setup -to $dac_outputs
}

# CLOCK-DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Between the top's own registers the
# only paths are toggles into the first stage of a two-stage synchronizer
# and held words that the receiving side loads two or more of its cycles
# after the synchronized toggle has changed (the register node and the ring
# master). One core period bounds each such path, so a held word has settled
# before its toggle can leave the synchronizer. Hold has no meaning between
# the two clocks. The tiles and SRAMs are left out: their pins are timed
# against their own clocks. In shift mode both clocks stop and nothing
# crosses.
if {$func_clocks} {
    set core_registers [own_registers clk]
    set ring_registers [own_registers ring_clk]

    # Ring to core: request toggles, the ring reset's release and the held
    # copies of the registers
    set_max_delay $period -ignore_clock_latency -from $ring_registers -to $core_registers
    set_false_path -hold -from $ring_registers -to $core_registers

    # Core to ring: acknowledge, snapshot and ready toggles and the status snapshots
    set_max_delay $period -ignore_clock_latency -from $core_registers -to $ring_registers
    set_false_path -hold -from $core_registers -to $ring_registers
}
