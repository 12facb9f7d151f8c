# Sample bus pins on the notch's edges, made routable. The floorplan puts
# them 0.4 um long against the notch's obstructions, and a few over the M4
# landing pads of the grid's vias or beside an M5 strap: the router then
# leaves end-of-line, spacing and short markers on every pin. Each pin is
# shortened to 0.12 um (M4 and M5 need 0.084 for their least area), set two
# tracks back from the notch edge (an obstruction counts as wide metal, which
# needs 0.072 um), and moved along the edge by whole tracks where it would
# meet the grid. Order and spacing along the edges stay.
set block [ord::get_db_block]
set recess 96
set length 120
set rail_clearance 70
set strap_clearance 84

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4"} {
        set notch_x [$box xMin]
        set notch_y [$box yMin]
    }
}

# Rails lie on the row edges, M5 straps are vertical
set rails {}
foreach row [$block getRows] {
    lappend rails [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set rails [lsort -unique -integer $rails]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set straps [lsort -unique $straps]

proc near_strap {low high clearance} {
    foreach strap $::straps {
        lassign $strap strap_low strap_high
        if {$low < $strap_high + $clearance && $high > $strap_low - $clearance} {
            return 1
        }
    }
    return 0
}

proc near_rail {y clearance} {
    foreach rail $::rails {
        if {abs($rail - $y) < $clearance} {
            return 1
        }
    }
    return 0
}

set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {$name eq "M4" && [$box xMax] == $notch_x} {
                set x_high [expr {$notch_x - $recess}]
                set x_low [expr {$x_high - $length}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[near_strap $x_low $x_high 50]} {
                    foreach step {0 1 -1 2 -2 3 -3} {
                        if {![near_rail [expr {$y + 48 * $step}] $rail_clearance]} {
                            set y [expr {$y + 48 * $step}]
                            break
                        }
                    }
                }
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x_low [expr {$y - 12}] $x_high [expr {$y + 12}]
                incr moved
            } elseif {$name eq "M5" && [$box yMax] == $notch_y} {
                set y_high [expr {$notch_y - $recess}]
                set y_low [expr {$y_high - $length}]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
                    set trial [expr {$x + 48 * $step}]
                    if {![near_strap [expr {$trial - 12}] [expr {$trial + 12}] $strap_clearance]} {
                        set x $trial
                        break
                    }
                }
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer [expr {$x - 12}] $y_low [expr {$x + 12}] $y_high
                incr moved
            }
        }
    }
}
puts "notch pins: $moved set back from the notch edge"
