source flow/procs.tcl
source flow/top/common.tcl

# Timing model of the routed top at one corner, CORNER from the environment
# (SS, TT or FF), written to LIBERTY from sign-off's parasitics (SPEF), and
# at SS the abstract, written to ABSTRACT. One corner is loaded, or the fast
# model would take the slow clock-to-output. The constraints are read
# without their port drivers, which the model would count into every arc,
# and in the merged mode, which holds the functional and the shift clocks
# side by side. The model so serves func, capture and shift alike: capture
# runs the functional clocks, and no mode holds an arc that the merged one
# lacks.
#
# The derates stay loaded, as at the tile. The inputs' setup and hold then
# come from the derated paths and carry the top's own OCV, while the
# clock-to-output arcs are written from nominal delays and take the chip's
# cell derate on the instance. The tiles' models are derated the same way
# here: their checks as written, their delay arcs by the constraints' 5%.
set corner $::env(CORNER)
read_kit $corner
read_db $out/final.odb
set ::clock_tree_built 1
set ports_without_drivers 1
read_top_mode all
read_spef $::env(SPEF)

# The group muxes' clock gating checks are left out of the model as the
# constraints leave them out of timing (see the tile's views)
set_disable_inferred_clock_gating [get_cells {u_core_clock_mux*/u_select u_ring_clock_mux*/u_select}]
write_timing_model -library_name ppg_top_$corner -cell_name ppg_top $::env(LIBERTY)

# ABSTRACT
# Every metal is closed over the die but for the serializers' room and the
# pins. The room is what the notch obstructions keep free, on M4 and M5 from
# the far edge of the DAC landing pins on. Around each pin a lane of the
# layer's spacing is left open across its track. The written obstructions
# replace the layout's own shapes, which this session's copy then drops: the
# tiles' shapes alone would make the abstract hundreds of megabytes.

# Boxes of the area that no hole covers, found slab by slab along x
proc open_boxes {area holes} {
    lassign $area area_x1 area_y1 area_x2 area_y2
    set edges [list $area_x1 $area_x2]
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        lappend edges [expr {max($x1, $area_x1)}] [expr {min($x2, $area_x2)}]
    }
    set edges [lsort -integer -unique $edges]
    set boxes {}
    set running {}
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        if {$x2 <= $area_x1 || $x1 >= $area_x2} {
            continue
        }
        set spans {}
        foreach hole $holes {
            lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
            if {$hole_x1 < $x2 && $hole_x2 > $x1} {
                lappend spans [list $hole_y1 $hole_y2]
            }
        }
        set free {}
        set y $area_y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $y && $y < $area_y2} {
                lappend free [list $y [expr {min($y1, $area_y2)}]]
            }
            set y [expr {max($y, $y2)}]
        }
        if {$y < $area_y2} {
            lappend free [list $y $area_y2]
        }
        # Boxes whose span goes on into this slab are widened, the others closed
        set next {}
        foreach span $free {
            if {[dict exists $running $span]} {
                dict set next $span [dict get $running $span]
            } else {
                dict set next $span $x1
            }
        }
        dict for {span start} $running {
            if {![dict exists $next $span]} {
                lappend boxes [list $start {*}[lindex $span 0] $x1 [lindex $span 1]]
            }
        }
        set running $next
        set last $x2
    }
    dict for {span start} $running {
        lappend boxes [list $start [lindex $span 0] $last [lindex $span 1]]
    }
    return $boxes
}

if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # Pins of each layer, and each notch from its M1 obstruction
    set pins [dict create]
    foreach port [$block getBTerms] {
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set notches {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M1"} {
            lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Room of each layer. Where an obstruction leaves a band of its notch
    # open for the landing wires, the room takes the band from the far edge
    # of the landing pins in it.
    set rooms [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        foreach notch $notches {
            lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
            if {$x1 < $notch_x1 || $y1 < $notch_y1 || $x2 > $notch_x2 || $y2 > $notch_y2} {
                continue
            }
            foreach pin [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}] {
                lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
                if {$pin_x2 <= $notch_x1 || $pin_x1 >= $notch_x2 || $pin_y2 <= $notch_y1 || $pin_y1 >= $notch_y2} {
                    continue
                }
                if {$x1 > $notch_x1} {
                    set x1 [expr {min($x1, $pin_x2)}]
                }
                if {$x2 < $notch_x2} {
                    set x2 [expr {max($x2, $pin_x1)}]
                }
                if {$y1 > $notch_y1} {
                    set y1 [expr {min($y1, $pin_y2)}]
                }
                if {$y2 < $notch_y2} {
                    set y2 [expr {max($y2, $pin_y1)}]
                }
            }
        }
        dict lappend rooms $layer [list $x1 $y1 $x2 $y2]
        odb::dbObstruction_destroy $obstruction
    }

    # Shapes of the layout. The constraints go first, since each port delay
    # would otherwise lose its reference pin with the instances. The DAC nets
    # are kept from repair, and that is lifted for the instances to go.
    set_mode abstract
    foreach net [$block getNets] {
        $net setDoNotTouch 0
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }

    # Cover of each metal
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set layer [$tech findLayer $name]
        set holes [expr {[dict exists $rooms $name] ? [dict get $rooms $name] : {}}]
        set spacing [$layer getSpacing]
        foreach pin [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}] {
            lassign $pin x1 y1 x2 y2
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lappend holes [list $x1 [expr {$y1 - $spacing}] $x2 [expr {$y2 + $spacing}]]
            } else {
                lappend holes [list [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] $y2]
            }
        }
        set boxes [open_boxes $area $holes]
        foreach box $boxes {
            odb::dbObstruction_create $block $layer {*}$box
        }
        puts "abstract $name: [llength $boxes] obstructions"
    }
    write_abstract_lef -bloat_factor 0 $::env(ABSTRACT)
}
