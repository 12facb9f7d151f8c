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
# of by hold buffers. Its pin joins the net of its own branch whose arrival,
# averaged over both corners, best gives that lead, nearer nets preferred.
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
foreach {sram root_name} $srams {
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] ok sram_x sram_y
    set ranked {}
    foreach net [branch_nets [$block findNet $root_name]] {
        set driver [net_driver_pin $net]
        set driver_name "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
        set arrival [pin_arrival $driver_name clk]
        if {[dict size $arrival] != 2} {
            continue
        }
        set gap 0.0
        foreach corner {slow fast} {
            set gap [expr {$gap + ([dict get $register_mean $corner] - [dict get $arrival $corner]) / 2}]
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        set distance [expr {(abs($driver_x - $sram_x) + abs($driver_y - $sram_y)) / double($dbu)}]
        lappend ranked [list [expr {abs($gap - $sram_lead) + 0.2 * $distance}] $net]
    }

    # The SRAM's own pin and wire move the arrival, so the five best nets
    # are tried and the one whose lead comes closest is kept
    set best ""
    set best_error 1e12
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
        set net [lindex $candidate 1]
        if {[$clock_pin getNet] ne "NULL" && [$clock_pin getNet] ne ""} {
            $clock_pin disconnect
        }
        $clock_pin connect $net
        estimate_parasitics -placement
        lassign [sram_lead $sram $register_mean] slow fast
        set error [expr {abs(($slow + $fast) / 2 - $sram_lead)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts "[$sram getName] clock on [$best getName]"
}

estimate_parasitics -placement
set channel [open $out/cts.sram_clock.txt w]
foreach {sram root_name} $srams {
    set line "[$sram getName]/clk on [[[$sram findITerm clk] getNet] getName]:"
    foreach corner {slow fast} lead [sram_lead $sram $register_mean] {
        append line [format " %s %.1f ps ahead" $corner $lead]
    }
    puts "sram clock $line"
    puts $channel $line
}
close $channel

report_cts
report_clock_skew
report_clock_latency
save_stage cts_tree

# TIMING REPAIR
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival. Both corners are repaired
# at once, hold with a small margin for routing and the final views.
read_top_mode all
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_hold_listed 5 $out/cts.hold_buffers.txt
report_corners cts all $out/cts.timing.txt

# SHIFT MODE HOLD
set_mode shift
read_top_mode shift
estimate_parasitics -placement
repair_hold_listed 5 $out/cts.shift_hold_buffers.txt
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
