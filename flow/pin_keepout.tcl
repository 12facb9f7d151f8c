# End-of-line keep-out at a block's boundary pins, kept free of the block's
# own metal. A wire from outside lands on a boundary pin end-on, along the
# pin's layer, and ends inside it; the kit's end-of-line keep-out of that
# layer (LEF58_EOLKEEPOUT in the technology LEF: backward, side and forward
# extensions about an end narrower than its width) then reaches past the
# pin's inner end and beside its last stretch. Metal of the block there, the
# pin net's own wire leaving the pin inward among it, shows in the abstract
# as an obstruction, and the router outside marks its landing wire against
# it.
#
# Obstructions on the pin's layer keep the router out of that region, with
# the pin's own shape left free: one across the region past the pin's end,
# from one spacing beyond it, and one on each neighbouring track along the
# pin's last stretch. No wire fits in the spacing between them and the pin,
# so the block reaches each such pin by a via inside it. They are
# obstructions of the layer's least width (effective width), so the router
# keeps the least spacing from them, not that of wide metal. They only
# steer the router: once the block is routed, pin_keepout_remove takes them
# out, so that no later step or check reads them as the block's own
# blockages.
#
# A boundary pin ends, along its long side, at the die's edge or at a room
# that outside wires come from (the tile's notch), or within two tracks of
# it (the notch pins are set 0.096 um back). The project's keep-out check (scripts/check_pin_keepout.py) holds
# the same reading of the rule against the abstract.

proc kit_eol_keepout {tech_lef} {
    # {layer {eol_width backward side forward}} in microns
    set channel [open $tech_lef]
    set text [read $channel]
    close $channel
    set layer ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        }
        append layer_text($layer) "$line\n"
    }
    set rules {}
    foreach layer [array names layer_text] {
        if {[regexp {LEF58_EOLKEEPOUT\s+"([^"]*)"} $layer_text($layer) -> rule]} {
            set words [regexp -all -inline {[^\s;]+} $rule]
            if {[lindex $words 0] ne "EOLKEEPOUT" || [lindex $words 2] ne "EXTENSION"} {
                error "pin keep-out: $layer: unread rule '$rule'"
            }
            dict set rules $layer [list [lindex $words 1] [lindex $words 3] [lindex $words 4] [lindex $words 5]]
        }
    }
    if {[dict size $rules] == 0} {
        error "pin keep-out: no LEF58_EOLKEEPOUT rule in $tech_lef"
    }
    return $rules
}

# $(along, across) box of a pin's frame into x and y: along runs inward from
# the pin's inner end at $end, across is x for upright pins and y otherwise
proc keepout_box {inward end a1 a2 c1 c2} {
    switch $inward {
        north { return [list $c1 [expr {$end + $a1}] $c2 [expr {$end + $a2}]] }
        south { return [list $c1 [expr {$end - $a2}] $c2 [expr {$end - $a1}]] }
        east  { return [list [expr {$end + $a1}] $c1 [expr {$end + $a2}] $c2] }
        west  { return [list [expr {$end - $a2}] $c1 [expr {$end - $a1}] $c2] }
    }
}

# Whether the strip of depth reach beyond a pin's end leaves the die or
# enters a room
proc keepout_lands {strip width height rooms} {
    lassign $strip x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
        return 1
    }
    foreach room $rooms {
        lassign $room rx1 ry1 rx2 ry2
        if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
            return 1
        }
    }
    return 0
}

# rooms: {x1 y1 x2 y2} boxes in database units that outside wires come from
proc pin_keepout_obstructions {tech_lef rooms} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set rules [kit_eol_keepout $tech_lef]
    set reach [expr {round(0.1 * $dbu)}]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]

    set pins 0
    set made 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set name [$layer getName]
                if {![dict exists $rules $name]} {
                    continue
                }
                lassign [dict get $rules $name] eol_width backward side forward
                set eol_width [expr {round($eol_width * $dbu)}]
                set backward [expr {int(ceil($backward * $dbu))}]
                set side [expr {int(ceil($side * $dbu))}]
                set forward [expr {int(ceil($forward * $dbu))}]
                set wire [$layer getWidth]
                set space [$layer getSpacing]
                if {$side > $space + $wire} {
                    error "pin keep-out: $name reaches past the neighbouring track"
                }
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                # Inner ends: {direction inward, coordinate, across low, across high}
                set ends {}
                if {$y2 - $y1 > $x2 - $x1 && $x2 - $x1 < $eol_width} {
                    if {[keepout_lands [list $x1 [expr {$y1 - $reach}] $x2 $y1] $width $height $rooms]} {
                        lappend ends [list north $y2 $x1 $x2]
                    }
                    if {[keepout_lands [list $x1 $y2 $x2 [expr {$y2 + $reach}]] $width $height $rooms]} {
                        lappend ends [list south $y1 $x1 $x2]
                    }
                } elseif {$x2 - $x1 > $y2 - $y1 && $y2 - $y1 < $eol_width} {
                    if {[keepout_lands [list [expr {$x1 - $reach}] $y1 $x1 $y2] $width $height $rooms]} {
                        lappend ends [list east $x2 $y1 $y2]
                    }
                    if {[keepout_lands [list $x2 $y1 [expr {$x2 + $reach}] $y2] $width $height $rooms]} {
                        lappend ends [list west $x1 $y1 $y2]
                    }
                }
                if {$ends ne {}} {
                    incr pins
                }
                foreach end $ends {
                    lassign $end inward at c1 c2
                    set outer [expr {$space + $wire}]
                    set pieces [list \
                        [keepout_box $inward $at $space [expr {$forward + $space}] \
                             [expr {$c1 - $outer}] [expr {$c2 + $outer}]] \
                        [keepout_box $inward $at [expr {-$backward - $space}] $space \
                             [expr {$c1 - $outer}] [expr {$c1 - $space}]] \
                        [keepout_box $inward $at [expr {-$backward - $space}] $space \
                             [expr {$c2 + $space}] [expr {$c2 + $outer}]]]
                    foreach piece $pieces {
                        lassign $piece px1 py1 px2 py2
                        set px1 [expr {max($px1, 0)}]
                        set py1 [expr {max($py1, 0)}]
                        set px2 [expr {min($px2, $width)}]
                        set py2 [expr {min($py2, $height)}]
                        if {$px1 < $px2 && $py1 < $py2} {
                            set obstruction [odb::dbObstruction_create $block $layer $px1 $py1 $px2 $py2]
                            $obstruction setEffectiveWidth $wire
                            incr made
                        }
                    }
                }
            }
        }
    }
    puts "pin keep-out: $made obstructions at $pins boundary pin shapes"
    if {$pins == 0} {
        error "pin keep-out: no boundary pin found"
    }
}


# The keep-out obstructions, which alone carry an effective width, out of
# the routed block
proc pin_keepout_remove {} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[$obstruction hasEffectiveWidth]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "pin keep-out: $removed obstructions removed after routing"
    if {$removed == 0} {
        error "pin keep-out: no keep-out obstruction found to remove"
    }
}
