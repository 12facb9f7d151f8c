# Stitches the scan chains of a placed level by location.
#
# Chain k runs on shift phase k/2. The registers of phase p are those that
# scan_clkp reaches through the group clock muxes and clock gates. In the
# tile, whose chain pins are in the middle of an edge, they are split by x
# at their median into chains 2p (west half) and 2p+1 (east half), and each
# chain visits its registers nearest first. In the top, whose chain pins are
# at the west end of the spine, the two chains take alternate registers by x
# and run out along the north half of the spine and back along the south.
# Each chain starts at scan_in[k] and ends at the D pin of the lockup latch
# that the RTL joins to scan_in[k]. A register that drives scan_out[k]
# itself (the top's last chain register) takes its chain data on SI as well
# as on D and stays out of the chain. The two stages of a synchronizer stay
# together, first stage first, so that no chain ends on a first stage and a
# first stage feeds only its second.
#
# The scan flops have only QN, so every register inverts the shift data. The
# chain file lists each chain with its phase, length and register order.

# Cells that scan_clkp reaches, as {registers latches}; hardened blocks and
# SRAMs have chains or no scan of their own
proc scan_phase_sinks {phase} {
    set block [ord::get_db_block]
    set start [[$block findBTerm scan_clk$phase] getNet]
    set registers {}
    set latches {}
    set seen [dict create [$start getName] 1]
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master]} {
                if {$pin eq "CLK"} {
                    lappend registers $inst
                }
                continue
            }
            if {[string match DLL* $master] || [string match DHL* $master]} {
                if {$pin eq "CLK"} {
                    lappend latches $inst
                }
                continue
            }
            if {[string match ICG* $master] && $pin ne "CLK"} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend nets $next
                    }
                }
            }
        }
    }
    return [list $registers $latches]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers as units: a synchronizer's two stages form one unit
proc scan_units {registers} {
    set by_name {}
    foreach inst $registers {
        dict set by_name [$inst getName] $inst
    }
    set units {}
    foreach inst $registers {
        set name [$inst getName]
        if {[regexp {^(.*/)stage2(\$.*)?$} $name]} {
            continue
        }
        set unit [list $inst]
        if {[regexp {^(.*/)stage1(.*)$} $name -> prefix suffix]} {
            set found ""
            dict for {other inst2} $by_name {
                if {[string match "${prefix}stage2*" $other]} {
                    set found $inst2
                    break
                }
            }
            if {$found eq ""} {
                error "scan_stitch: no second stage for $name on the same phase"
            }
            lappend unit $found
        }
        lappend units $unit
    }
    return $units
}

# Nearest-first order of units from a start point
proc scan_order {units start} {
    set left {}
    foreach unit $units {
        lappend left [list $unit {*}[scan_centre [lindex $unit 0]]]
    }
    lassign $start x y
    set order {}
    while {[llength $left]} {
        set best -1
        set best_distance 0
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}[lindex $entry 0]
        set x [lindex $entry 1]
        set y [lindex $entry 2]
    }
    return $order
}

# Out along the north half of the units by x and back along the south half,
# so that a chain that enters and leaves at the same end stays short
proc scan_loop {units} {
    set placed [lmap unit $units { list $unit {*}[scan_centre [lindex $unit 0]] }]
    set by_y [lsort -integer -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $by_y $half end]]
    set order {}
    foreach entry [concat $north $south] {
        lappend order {*}[lindex $entry 0]
    }
    return $order
}

proc scan_output_net {inst index} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_net_$index]
        $iterm connect $net
    }
    return $net
}

# The net behind any buffers that drive a net
proc scan_source_net {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The cell behind any buffers and inverters that drive a net
proc scan_driver {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc scan_stitch {chain_file {style halves}} {
    set block [ord::get_db_block]
    set channel [open $chain_file w]
    puts $channel "# chain phase length inversions, then the registers from scan_in to the lockup latch"
    set lengths {}
    set serial 0
    foreach phase {0 1 2 3} {
        lassign [scan_phase_sinks $phase] registers latches

        # Registers that drive a scan_out port end a chain of the level above
        set enders {}
        foreach side {0 1} {
            set chain [expr {2 * $phase + $side}]
            set driver [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
            if {$driver ne "" && $driver in $registers} {
                [$driver findITerm SI] connect [[$driver findITerm D] getNet]
                lappend enders $driver
            }
        }
        set kept {}
        foreach inst $registers {
            if {$inst ni $enders} {
                lappend kept $inst
            }
        }
        set registers $kept
        set units [scan_units $registers]

        # Split of the phase's units between its two chains: west and east
        # halves by x (halves), or alternate units by x, each chain then
        # running the whole length out and back (loops)
        set sorted [lsort -integer -index 1 [lmap unit $units { list $unit [lindex [scan_centre [lindex $unit 0]] 0] }]]
        set half [expr {[llength $sorted] / 2}]
        if {$style eq "halves"} {
            set halves [list \
                [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }] \
                [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]]
        } else {
            set halves {{} {}}
            set index 0
            foreach entry $sorted {
                lset halves [expr {$index % 2}] [concat [lindex $halves [expr {$index % 2}]] [list [lindex $entry 0]]]
                incr index
            }
        }

        foreach side {0 1} {
            set chain [expr {2 * $phase + $side}]
            set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

            # Lockup latch of the chain: the latch of this phase that the RTL
            # joins to scan_in, through input buffers if synthesis put any there
            set lockup ""
            foreach latch $latches {
                if {[scan_source_net [[$latch findITerm D] getNet]] eq $in_net} {
                    set lockup $latch
                }
            }
            if {$lockup eq ""} {
                error "scan_stitch: no lockup latch of phase $phase takes scan_in\[$chain\]"
            }

            if {$style eq "halves"} {
                set order [scan_order [lindex $halves $side] [scan_pin_centre "scan_in\[$chain\]"]]
            } else {
                set order [scan_loop [lindex $halves $side]]
            }
            set previous $in_net
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $inst [incr serial]]
            }
            set latch_data [$lockup findITerm D]
            $latch_data disconnect
            $latch_data connect $previous

            set length [llength $order]
            lappend lengths $length
            puts $channel "chain $chain phase $phase length $length inversions $length"
            foreach inst $order {
                puts $channel "  [$inst getName]"
            }
            puts $channel "  [$lockup getName]"
        }
    }
    close $channel

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    puts [format "scan_stitch: chains %s, spread %.1f%%" [join $lengths " "] $spread]
    return $lengths
}
