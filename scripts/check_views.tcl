source flow/kit.tcl

# Port arcs of one level timed in one session at one corner, either as an
# integrator sees them (SIDE model: the level's abstract and Liberty in a
# chip of one instance, with no derate on the model) or flat (SIDE flat: the
# netlists and sign-off's parasitics, with the sign-off derates). FIGURES
# receives one line per arc and check; scripts/check_views.py compares the
# two sides.
set design $::env(DESIGN)
set side $::env(SIDE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)

proc stop {message} {
    puts "CHECK FAIL: $::design $::side $::corner: $message"
    puts "0 passed, 1 failed"
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc require_files {files} {
    foreach file $files {
        if {![file exists $file]} {
            stop "no file $file"
        }
    }
}

file mkdir [file dirname $figures_file]
if {![info exists kit_libs($corner)]} {
    stop "no corner $corner in the kit"
}
if {$side ni {model flat} || $design ni {ppg_tile ppg_top}} {
    stop "no side $side of $design"
}

if {$side eq "model"} {
    # DESIGN
    # A chip of one instance of the level, written from the abstract's pins
    set lef $::env(LEF)
    set liberty $::env(LIBERTY)
    require_files [list $lef $liberty]
    set buses [dict create]
    set scalars [dict create]
    set pin ""
    foreach line [split [read_text $lef] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set pin [lindex $words 1]
                set direction ""
                set use SIGNAL
            }
            DIRECTION {
                set direction [lindex $words 1]
            }
            USE {
                set use [lindex $words 1]
            }
            END {
                if {$pin eq "" || [lindex $words 1] ne $pin} {
                    continue
                }
                if {$use ni {POWER GROUND}} {
                    if {$direction ni {INPUT OUTPUT INOUT}} {
                        stop "pin $pin of $lef has no direction"
                    }
                    set direction [string tolower $direction]
                    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base bit]} {
                        dict lappend buses $base $bit
                        dict set scalars $base $direction
                    } else {
                        dict set scalars $pin $direction
                    }
                }
                set pin ""
            }
        }
    }
    if {![dict size $scalars]} {
        stop "no signal pin in $lef"
    }
    set wrapper [file rootname $figures_file].chip.v
    set channel [open $wrapper w]
    puts $channel "module chip ([join [dict keys $scalars] {, }]);"
    dict for {name direction} $scalars {
        if {[dict exists $buses $name]} {
            set bits [dict get $buses $name]
            puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
        } else {
            puts $channel "  $direction $name;"
        }
    }
    puts $channel "  $design u_block ([join [lmap name [dict keys $scalars] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_lef $kit_tech_lef
    read_lef $lef
    read_liberty $liberty
    read_verilog $wrapper
    if {[catch {link_design chip} message]} {
        stop "link of the chip failed: $message"
    }
    if {[get_property [get_cells u_block] ref_name] ne $design} {
        stop "u_block is no instance of $design"
    }

    # The chip's derates on the instance: 5% early and late on its delay
    # arcs, as on any cell, and none on its checks, which carry the level's
    # own OCV
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
} else {
    # DESIGN
    # The level's netlist, at the top with every tile instance expanded into
    # the tile's netlist and each tile's parasitics read at its path
    set netlist $::env(NETLIST)
    set spef $::env(SPEF)
    require_files [list $netlist $spef $kit_sram_lib {*}$kit_libs($corner)]
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
    foreach lib $kit_libs($corner) {
        read_liberty $lib
    }
    read_liberty $kit_sram_lib
    if {$design eq "ppg_top"} {
        require_files [list $::env(TILE_NETLIST) $::env(TILE_SPEF)]
        read_verilog $::env(TILE_NETLIST)
    }
    read_verilog $netlist
    if {[catch {link_design -hier $design} message] || $message == 0} {
        stop "link of $design failed: $message"
    }
    if {$design eq "ppg_top"} {
        foreach tile $::env(TILES) {
            if {[llength [get_cells -quiet $tile/*]] == 0} {
                stop "$tile links as an empty box"
            }
            if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
                stop "read_spef -path $tile: $message"
            }
        }
    }
    if {[catch {read_spef $spef} message]} {
        stop "read_spef $spef: $message"
    }

    # Sign-off's derates: 5% early and late on every cell and net, 10% on
    # the SRAM, which has a typical view only
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    if {$design eq "ppg_top"} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeram_256x64]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeram_256x64]
    }
}

# CLOCKS
# The level's clocks with no uncertainty and no latency outside the level.
# Each is exclusive of the others, so an arc is launched and captured by
# one clock.
# The period of clk is the speed grade's, from its design file.
set clocks {clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set design_file designs/$design[expr {$grade eq "" ? "" : "_$grade"}].json
set channel [open $design_file]
set design_text [read $channel]
close $channel
if {![regexp {"clocks":\s*\[\s*\{\s*"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> period_ns]} {
    stop "$design_file: the first clock is not clk with a period"
}
create_clock -name clk -period [expr {round($period_ns * 1000)}] [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach phase {0 1 2 3} {
    set rise [expr {2500 * $phase}]
    create_clock -name scan_clk$phase -period 10000 -waveform [list $rise [expr {$rise + 5000}]] \
        [get_ports scan_clk$phase]
}
set_clock_groups -logically_exclusive {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

# The group clock muxes' selects change only while every clock is parked
# low, so their gating checks are false in every mode, as in the flow's
# merged mode. The models leave them out.
if {$side eq "flat"} {
    set selects {}
    foreach pattern {u_clk_mux* u_ring_clk_mux* u_core_clock_mux* u_ring_clock_mux*
            u_lane*/u_clk_mux* u_lane*/u_ring_clk_mux*} {
        foreach pin {A2 B2} {
            lappend selects {*}[get_pins -quiet $pattern/u_select/$pin]
        }
    }
    if {![llength $selects]} {
        stop "no clock mux select"
    }
    set_false_path -to $selects
}

set inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni $clocks} {
        lappend inputs $name
    }
}
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set inputs [lsort $inputs]
if {![llength $inputs] || ![llength $outputs]} {
    stop "no input or no output port"
}

# FIGURES
# For each clock in turn every input and output gets a zero delay against
# it. An input's arc to the clock is its worst path to what the clock
# captures; an output's arc from the clock is its worst path from what the
# clock launches. Arcs with no path in the corner's session are not listed.
set recorded 0
set channel [open $figures_file w]
proc record {kind from to check slack} {
    if {![string is double -strict $slack]} {
        stop "$check slack from $from to $to is $slack"
    }
    puts $::channel [format "path %s %s %s %s %s %.2f" $kind $from $to $check $::corner $slack]
    incr ::recorded
}

foreach clock $clocks {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach {check delay} {setup max hold min} {
        foreach input $inputs {
            set found [find_timing_paths -from [get_ports $input] -to [get_clocks $clock] \
                -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {[llength $found]} {
                record in $input $clock $check [get_property [lindex $found 0] slack]
            }
        }
        set found [find_timing_paths -from [get_clocks $clock] -to [get_ports $outputs] \
            -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        foreach path $found {
            set start [get_full_name [get_property $path startpoint]]
            if {[llength [get_ports -quiet $start]]} {
                continue
            }
            set end [get_full_name [get_property $path endpoint]]
            record out $clock $end $check [get_property $path slack]
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
}
close $channel
if {!$recorded} {
    stop "no port arc"
}
puts "$design $side $corner: $recorded arcs of [llength $inputs] inputs and [llength $outputs] outputs"
puts "$recorded passed, 0 failed"
