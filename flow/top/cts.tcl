source flow/procs.tcl
source flow/top/common.tcl

set_thread_count 6
read_top_corners
read_db $out/place.odb
read_top_mode all
file delete $out/cts.timing.txt
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The builder would put the SRAMs on the tiles' macro tree, well ahead of the
# registers that load them. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set clock_pin [$inst findITerm clk]
        lappend srams $inst [[$clock_pin getNet] getName]
        $clock_pin disconnect
    }
}

# CORE MUXES BY THEIR SRAMS
# Clock group N serves column N: its sequencers, its two SRAMs and its part
# of the spine. Placement leaves the muxes by the clock ports, which would
# root each group's tree at the west end and leave no branch early enough
# for the SRAMs far along the spine. Each mux moves to the middle of its two
# SRAMs' clock pins, so that its group's tree starts there.
set dbu [$block getDbUnitsPerMicron]
for {set group 0} {$group < 4} {incr group} {
    set pins_x 0
    set pins_y 0
    foreach lane [list $group [expr {$group + 4}]] {
        lassign [[[$block findInst u_sram$lane/u_ram] findITerm clk] getAvgXY] ok pin_x pin_y
        incr pins_x $pin_x
        incr pins_y $pin_y
    }
    set mux_x [expr {$pins_x / 2}]
    set mux_y [expr {$pins_y / 2}]
    foreach cell {u_select u_select_inverter} {
        set inst [$block findInst u_core_clock_mux$group/$cell]
        $inst setLocation $mux_x $mux_y
        $inst setPlacementStatus PLACED
    }
    puts [format "core mux %d at (%.1f, %.1f) um" $group [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
}

# PORT BUFFERS
# Every port that switches meets a buffer first, as at the tile. The DAC
# ports are left out: their nets are the tiles' own, untouched at the top.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# clk reaches the tiles' clock pins directly and the top's registers through
# the four core muxes; the builder balances both against the insertion delay
# in the tiles' views. ring_clk is built the same way through its muxes.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -max_skew 30

set ::clock_tree_built 1
read_top_mode all
estimate_parasitics -placement
# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM is clocked about 60 ps ahead of the registers of clk, so that its
# 50 ps input hold is paid from the setup slack of the paths into it instead
# of by hold buffers. The branch below a core mux is shallow, and the SRAM's
# long clock wire slows any tree net that it joins, so each SRAM gets a clock
# buffer of its own. The buffer stands by the driver of the branch net that
# gives the lead and carries the long wire itself.
proc pin_arrival {pin clock} {
    set head "($clock ^) r "
    set found {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set found $corner [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc branch_nets {root} {
    set found [list $root]
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                lappend found $output
                lappend nets $output
            }
        }
    }
    return $found
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sram_lead {sram register_mean} {
    set arrival [pin_arrival "[string map {\\ ""} [$sram getName]]/clk" clk]
    set lead {}
    foreach corner {slow fast} {
        lappend lead [expr {[dict get $register_mean $corner] - [dict get $arrival $corner]}]
    }
    return $lead
}

set sram_lead 60.0
set register_mean [dict create]
dict for {corner pins} [::clock_arrival::sinks clk] {
    dict set register_mean $corner [::clock_arrival::mean $pins]
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach {sram root_name} $srams {
    set clock_pin [$sram findITerm clk]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer$index]
    set sram_net [odb::dbNet_create $block sram_clock$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    set buffer_input [$buffer findITerm A]
    incr index

    # Branch nets driven within 80 um of the SRAM's clock pin, and the
    # branch's root, are tried with the buffer by their driver.
    lassign [$clock_pin getAvgXY] ok sram_x sram_y
    set tried {}
    foreach net [branch_nets [$block findNet $root_name]] {
        if {[string match sram_clock* [$net getName]]} {
            continue
        }
        lassign [[net_driver_pin $net] getAvgXY] ok driver_x driver_y
        set distance [expr {(abs($driver_x - $sram_x) + abs($driver_y - $sram_y)) / double($dbu)}]
        if {$distance < 80.0 || [$net getName] eq $root_name} {
            lappend tried $net
        }
    }
    set best ""
    set best_error 1e12
    set best_lead 0.0
    foreach net $tried {
        if {[$buffer_input getNet] ne "NULL" && [$buffer_input getNet] ne ""} {
            $buffer_input disconnect
        }
        $buffer_input connect $net
        lassign [[net_driver_pin $net] getAvgXY] ok driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        lassign [sram_lead $sram $register_mean] slow fast
        set lead [expr {($slow + $fast) / 2}]
        # A lead short of the plan can't be mended, one beyond it can by
        # delay buffers, so the shortest lead beyond the plan is preferred
        set error [expr {$lead >= $sram_lead - 10.0 ? $lead - $sram_lead : 1000.0 + $sram_lead - $lead}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_lead $lead
        }
    }
    $buffer_input disconnect
    $buffer_input connect $best
    lassign [[net_driver_pin $best] getAvgXY] ok driver_x driver_y
    $buffer setLocation $driver_x $driver_y

    # Where even the nearest nets lead by too much, delay buffers go in
    # ahead of the SRAM's buffer, one at a time, while each brings the lead
    # closer to the plan's
    set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set step 0
    while {$best_lead > $sram_lead + 10.0 && $step < 16} {
        set delay [odb::dbInst_create $block $delay_master sram_clock_delay[expr {$index - 1}]_$step]
        set delay_net [odb::dbNet_create $block sram_clock[expr {$index - 1}]_$step]
        $delay_net setSigType CLOCK
        set feed [$buffer_input getNet]
        $buffer_input disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $buffer_input connect $delay_net
        $delay setLocation $driver_x $driver_y
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        lassign [sram_lead $sram $register_mean] slow fast
        set lead [expr {($slow + $fast) / 2}]
        if {abs($lead - $sram_lead) >= abs($best_lead - $sram_lead)} {
            $buffer_input disconnect
            [$delay findITerm A] disconnect
            [$delay findITerm Y] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            $buffer_input connect $feed
            break
        }
        set best_lead $lead
        incr step
    }
    puts [format "%s clock buffered from %s through %d delay buffers, %.1f ps ahead" \
        [$sram getName] [$best getName] $step $best_lead]
}

estimate_parasitics -placement
set channel [open $out/cts.sram_clock.txt w]
set index 0
foreach {sram root_name} $srams {
    set buffer [$block findInst sram_clock_buffer$index]
    set line "[$sram getName]/clk by [$buffer getName] from [[[$buffer findITerm A] getNet] getName]:"
    foreach corner {slow fast} lead [sram_lead $sram $register_mean] {
        append line [format " %s %.1f ps ahead" $corner $lead]
    }
    puts "sram clock $line"
    puts $channel $line
    incr index
}
close $channel

report_cts
report_clock_skew
report_clock_latency
save_stage cts_tree

# TIMING REPAIR
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival. Both corners are repaired
# at once, hold with a margin for routing and for flat timing (see the
# global route stage).
read_top_mode all
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_hold_listed 10 $out/cts.hold_buffers.txt
report_corners cts all $out/cts.timing.txt

# SHIFT MODE HOLD
# Port budgets as flat timing counts them (see the global route stage)
set_mode shift
read_top_mode shift
flat_port_hold
estimate_parasitics -placement
repair_hold_listed 10 $out/cts.shift_hold_buffers.txt
report_corners cts shift $out/cts.timing.txt

detailed_placement
check_placement
report_design_area

# HOLD BUFFERS
# Counted against the top's own cells, tiles, SRAMs and taps left out
set hold_names [dict create]
foreach file {cts.hold_buffers.txt cts.shift_hold_buffers.txt} {
    set channel [open $out/$file]
    foreach line [split [read $channel] \n] {
        if {[llength $line]} {
            dict set hold_names [lindex $line 0] 1
        }
    }
    close $channel
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [inst_area $inst $dbu]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $hold_names [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set line [format "hold buffers %d, %.1f um2 of %.1f um2 (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
puts $line
set channel [open $out/cts.timing.txt a]
puts $channel $line
close $channel

save_stage cts
