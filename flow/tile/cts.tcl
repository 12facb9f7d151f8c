source flow/procs.tcl
source flow/tile/common.tcl

set_thread_count 8
read_kit_corners
read_db $out/place.odb
read_tile_mode all
file delete $out/cts.timing.txt
set block [ord::get_db_block]

# NOTCH CORNER
# Every net between the two arms turns round the notch's inner corner, and
# placement packs the timing unit's registers against it (70 to 75% of the
# rows within 2 um, against 43% over the tile). Global routing then ends one
# track over on the gcells beside the corner. The cells within 1.5 um of the
# corner are moved out by a blockage that is taken away again, since the
# taps and end caps under it stay.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set corner_x [expr {[$box xMin] / 1000.0}]
        set corner_y [expr {[$box yMin] / 1000.0}]
    }
}
set notch_blockages [$block getBlockages]
create_blockage -region [list [expr {$corner_x - 1.5}] [expr {$corner_y - 1.5}] \
    [expr {$corner_x + 1.5}] [expr {$corner_y + 1.5}]]
detailed_placement
foreach blockage [$block getBlockages] {
    if {$blockage ni $notch_blockages} {
        odb::dbBlockage_destroy $blockage
    }
}

# PORT BUFFERS
# Every port that switches meets a buffer first, so that its load and drive
# are one cell's whatever logic lies behind. Clock ports get theirs with the
# tree.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# The builder traces clk through the four group muxes and balances their
# registers as one tree, clock gates included, and ring_clk through its own
# mux. Skew is bounded, or the builder spends it on data paths.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -max_skew 30

# MUXES ON THE PORTS
# The builder also buffers each clock port down to the muxes it traced
# through, up to five levels deep. The muxes sit beside the clock pins, so
# these buffers add only insertion delay: they are replaced by one buffer a
# port, which drives the port's muxes.
foreach port {clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set port_net [[$block findBTerm $port] getNet]
    set nets [list $port_net]
    set buffers {}
    set loads {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    insert_buffer -net [$port_net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name ${port}_entry -net_name ${port}_entry
    puts "port $port drives one buffer before its muxes, [llength $buffers] buffers removed"
}

# LOCKUP LATCHES
# The builder hangs the lockup latches on short branches of their own, up to
# 120 ps ahead of the registers. They launch scan_out, so they must sit at
# the mean arrival like every register on a port path: each is moved onto the
# nearest leaf net of its own group, and the emptied branch is removed.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc group_leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                incr registers
            } elseif {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set lockups [lmap inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach lockup $lockups {
    set clock_pin [$lockup findITerm CLK]
    set branch [$clock_pin getNet]
    set root $branch
    while {[set driver [net_driver $root]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set root [[$driver findITerm A] getNet]
    }
    lassign [$lockup getLocation] x y
    set nearest ""
    set best 1e12
    foreach leaf [group_leaf_nets $root] {
        lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $clock_pin disconnect
    $clock_pin connect $nearest
    while {$branch ne $root && [llength [$branch getITerms]] == 1} {
        set driver [net_driver $branch]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $branch
        set branch $above
    }
    puts "[$lockup getName] moved to [$nearest getName]"
}

# GROUP BALANCE
# The builder balances each mux's registers closely, gated ones included,
# but leaves the groups up to 50 ps apart, and the ring tree, which is far
# smaller, 70 ps ahead of clk. Buffers at the mux outputs bring every group's
# mean arrival to that of the latest one, averaged over both corners, since a
# chain of small buffers gains more at SS than the wire-heavy tree does. The
# four clk groups then form one tree in func and capture, and in shift mode,
# where scan_clk3 clocks both group 3 and the ring node's registers, chains 6
# and 7 need few hold buffers between the two.
proc group_clock_pins {mux} {
    set pins {}
    set nets [list [[$mux findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDFH* $master] || [string match DLL* $master]} {
                lappend pins [string map {\\ ""} [$inst getName]]/CLK
            }
        }
    }
    return $pins
}

set ::clock_tree_built 1
read_tile_mode all
estimate_parasitics -placement
set muxes {}
foreach inst [get_cells {u_clk_mux*/u_select u_ring_clk_mux*/u_select}] {
    set mux [$block findInst [get_name $inst]]
    lappend muxes $mux [group_clock_pins $mux]
}
for {set round 0} {$round < 8} {incr round} {
    set latency [dict create]
    foreach clock {clk ring_clk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict for {pin time} $pins {
                dict set latency $corner [string map {\\ ""} [get_full_name $pin]] $time
            }
        }
    }
    set means [dict create]
    foreach {mux pins} $muxes {
        foreach corner {slow fast} {
            set sum 0.0
            set count 0
            foreach pin $pins {
                if {[dict exists $latency $corner $pin]} {
                    set sum [expr {$sum + [dict get $latency $corner $pin]}]
                    incr count
                }
            }
            dict set means $mux $corner [expr {$sum / $count}]
        }
    }
    if {$round == 0} {
        set latest ""
        foreach mux [dict keys $means] {
            set mean [expr {([dict get $means $mux slow] + [dict get $means $mux fast]) / 2}]
            if {$latest eq "" || $mean > $latest_mean} {
                set latest $mux
                set latest_mean $mean
            }
        }
    }
    set inserted 0
    foreach mux [dict keys $means] {
        set gaps [lmap corner {slow fast} {
            expr {[dict get $means $latest $corner] - [dict get $means $mux $corner]}
        }]
        set gap [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2}]
        puts [format "round %d: %s %.1f ps (slow %.1f, fast %.1f) ahead of %s" \
            $round [$mux getName] $gap {*}$gaps [$latest getName]]
        if {$gap < 8} {
            continue
        }
        set delay_cell [expr {$gap > 24 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell $delay_cell \
            -buffer_name group_delay -net_name group_delay
        incr inserted
    }
    if {!$inserted} {
        break
    }
    estimate_parasitics -placement
}

report_cts
report_clock_skew
report_clock_latency
save_stage cts_tree

# TIMING REPAIR
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival. Both corners are repaired
# at once, hold with a small margin for what routing and flat timing add.
read_tile_mode all
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_hold_listed 5 $out/cts.hold_buffers.txt
report_corners cts all $out/cts.timing.txt

# SHIFT MODE HOLD
# The merged mode keeps func's clock-domain exceptions, which are set between
# register sets and so drop the shift paths between the ring node's registers
# and the core's too, and it times the functional ports against clk alone.
# Hold in shift mode is repaired in that mode.
set_mode shift
read_tile_mode shift
estimate_parasitics -placement
repair_hold_listed 5 $out/cts.shift_hold_buffers.txt
report_corners cts shift $out/cts.timing.txt

detailed_placement
check_placement
report_design_area
save_stage cts
