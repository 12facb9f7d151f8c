source flow/procs.tcl
source scripts/scan_swap.tcl

read_kit SS
read_verilog $out/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {round($value * $::dbu)}
}

# DIE
# Two rows of four tiles about a horizontal spine. A plain channel of 10.8 um
# lies between the tiles of a pair and between the pairs, so the die is four
# tile widths and three channels wide, with a little over 2 um at each edge
# for putting the tiles' pins on track. Each column's two SRAMs stand level
# in the spine, which is one SRAM (42 um) with its halo above and below,
# rounded up to 164 rows, and eight more rows along each tile row. The spine's
# logic fits beside the SRAMs, but the SRAMs close M1 to M4 over a quarter
# of every column, and the register node's broadcast to the columns and the
# ring and scan hops between tiles would cross them on M6 alone. The two
# bands of eight rows are their way past the SRAMs, by the tiles' pins.
set tile_master [[$block findInst u_lane0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [[$block findInst u_sram0/u_ram] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set halo_x 2.16
set halo_y 1.08
set channel 10.8
set margin 2.16
set edge_rows 8
set spine_rows [expr {int(ceil(($sram_height + 2 * $halo_y) / $kit_row_height - 1e-6)) + 2 * $edge_rows}]
set spine [expr {$spine_rows * $kit_row_height}]
set die_width [expr {2 * $margin + 4 * $tile_width + 3 * $channel + 0.24}]
set die_height [expr {2 * $margin + 2 * $tile_height + $spine + 0.24}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit_site
source $kit_tracks_script
puts [format "die %.2f x %.2f um, tiles %.2f x %.2f um, spine %.2f to %.2f um (%d rows)" \
    $die_width $die_height $tile_width $tile_height $spine_bottom $spine_top $spine_rows]

# MACRO ORIGINS
# A macro's M4 and M5 pins must land on the top's tracks (0.012 um plus
# multiples of 0.048 um). A pin on track in the macro stays on track where
# the origin is on the 0.048 grid, and, along a mirrored axis, where the
# origin is 0.024 less the macro's size on that grid.
proc on_grid {value size mirrored} {
    set offset [expr {$mirrored ? fmod(0.024 - $size, 0.048) : 0.0}]
    if {$offset < 0} {
        set offset [expr {$offset + 0.048}]
    }
    expr {$offset + 0.048 * ceil(($value - $offset) / 0.048 - 1e-6)}
}

# LANDING GCELLS
# A DAC landing pin lies 0.864 to 0.984 um beyond its notch edge, and the
# notch is obstructed on the pin's layer from 1.08 um beyond it. Global
# routing counts no free track in a gcell (0.57 um) that the obstruction
# mostly covers, so a landing pin in such a gcell is over capacity before
# detailed routing. Each tile therefore moves along the pin grid to the
# nearest place where the gcell holding its landing pins is clear of the
# obstruction, a shift of less than one gcell.
set gcell 0.57
set landing_near 0.864
set landing_far 0.984
set landing_band 1.08

proc landing_clear {edge inward} {
    set pin [expr {$edge + $inward * ($::landing_near + $::landing_far) / 2}]
    set low [expr {floor($pin / $::gcell) * $::gcell}]
    if {$inward > 0} {
        return [expr {$low + $::gcell <= $edge + $::landing_band + 1e-6}]
    }
    expr {$low >= $edge - $::landing_band - 1e-6}
}

# Nearest origin on the pin grid, tried in the given directions, whose notch
# edge (half the size in) leaves the landing gcells clear
proc landing_place {value size mirrored inward directions} {
    set start [on_grid $value $size $mirrored]
    for {set step 0} {$step <= 12} {incr step} {
        foreach direction $directions {
            set place [expr {$start + $direction * 0.048 * $step}]
            if {[landing_clear [expr {$place + $size / 2}] $inward]} {
                return $place
            }
        }
    }
    error "no origin near $value um keeps the landing pins' gcell clear"
}

# TILES
# The north row is R0, MY, R0, MY, so every spine edge faces south and the
# notches of a pair meet at the die's north edge; the south row is MX, R180,
# MX, R180. Lane N is in column N mod 4. A row moves only away from the
# spine, so the SRAMs always fit.
set north_orients {R0 MY R0 MY}
set south_orients {MX R180 MX R180}
set north_y [landing_place $spine_top $tile_height 0 1 {1}]
set south_y [landing_place $margin $tile_height 1 -1 {-1}]
set next_x $margin
for {set column 0} {$column < 4} {incr column} {
    set mirrored [expr {$column % 2}]
    set x($column) [landing_place $next_x $tile_width $mirrored [expr {$mirrored ? -1 : 1}] {1 -1}]
    set next_x [expr {$x($column) + $tile_width + $channel}]
    place_macro -macro_name u_lane$column -location [list $x($column) $north_y] \
        -orientation [lindex $north_orients $column]
    place_macro -macro_name u_lane[expr {$column + 4}] -location [list $x($column) $south_y] \
        -orientation [lindex $south_orients $column]
}
if {$x(3) + $tile_width > $die_width - $core_margin || $north_y + $tile_height > $die_height - $core_margin} {
    error [format "the tiles reach (%.3f, %.3f) um, past the core" \
        [expr {$x(3) + $tile_width}] [expr {$north_y + $tile_height}]]
}
puts [format "tiles at x %.3f %.3f %.3f %.3f um, y %.3f and %.3f um" \
    $x(0) $x(1) $x(2) $x(3) $south_y $north_y]

# SRAMS
# Each column's two SRAMs stand level, halfway between the tile rows, with
# their pins (west edge, M4) facing each other across the middle of the
# column: lane N's east of the middle in R0, lane N+4's west of it in MY.
# The gap between them lies under the tiles' symbol pins (14 um either side
# of the middle) and holds the column's two sequencers, its distribution and
# its clock mux.
set sram_gap 15.36 ;# column middle to each SRAM's pin edge
set tile_bottom [expr {$south_y + $tile_height}]
set sram_y [on_grid [expr {($tile_bottom + $north_y - $sram_height) / 2}] 0 0]
if {$sram_y - $halo_y < $tile_bottom - 1e-6 || $sram_y + $sram_height + $halo_y > $north_y + 1e-6} {
    error [format "SRAMs at %.3f um with their halos do not fit between the tiles (%.3f to %.3f um)" \
        $sram_y $tile_bottom $north_y]
}

# The spine's M5 straps, a VSS and a VDD strap every 5.4 um, cross each
# SRAM's M4 supply pins. Where a strap only grazes the end of a pin, the grid
# falls back on a single cut of the technology's own VIA45, which the DEF
# does not define and the floorplan check cannot read. Each SRAM moves
# outward on the 0.048 um grid until the ends of its supply pins lie clear of
# the straps.
set m5_offset 0.3
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set supply_low $sram_width
set supply_high 0.0
foreach pin_name {VDD VSS} {
    foreach mpin [[$sram_master findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            set supply_low [expr {min($supply_low, double([$shape xMin]) / $dbu)}]
            set supply_high [expr {max($supply_high, double([$shape xMax]) / $dbu)}]
        }
    }
}

proc clear_of_straps {x direction} {
    for {set step 0} {$step <= 20} {incr step} {
        set place [expr {$x + $direction * 0.048 * $step}]
        set clear 1
        foreach end [list [expr {$place + $::supply_low}] [expr {$place + $::supply_high}]] {
            foreach centre [list 0.0 [expr {$::m5_width + $::m5_spacing}]] {
                set phase [expr {fmod($end - $::core_margin - $::m5_offset - $centre, $::m5_pitch)}]
                set phase [expr {$phase - $::m5_pitch * round($phase / $::m5_pitch)}]
                if {abs($phase) < $::m5_width / 2 + 0.024} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return $place
        }
    }
    error "no place near $x um keeps the SRAM's supply pins clear of the M5 straps"
}

for {set column 0} {$column < 4} {incr column} {
    set middle [expr {$x($column) + $tile_width / 2}]
    place_macro -macro_name u_sram$column/u_ram \
        -location [list [clear_of_straps [expr {$middle + $sram_gap}] 1] $sram_y] -orientation R0
    place_macro -macro_name u_sram[expr {$column + 4}]/u_ram \
        -location [list [clear_of_straps [expr {$middle - $sram_gap - $sram_width}] -1] $sram_y] -orientation MY
}

# ROWS AND NOTCHES
# Standard cells stay in the spine: the channels are for the hops between
# tiles, and rows there would be too short for taps. The notches keep the
# DAC serializers, so the top's only wires there are the short DAC landing
# wires along their inner edges.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $spine_bottom] || [$box yMax] > [um $spine_top]} {
        odb::dbRow_destroy $row
    }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Notch of a lane: its box, its inner corner and the way into it
proc notch {lane} {
    set inst [$::block findInst u_lane$lane]
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $::dbu}]
    set y1 [expr {double([$box yMin]) / $::dbu}]
    set x2 [expr {double([$box xMax]) / $::dbu}]
    set y2 [expr {double([$box yMax]) / $::dbu}]
    set edge_x [expr {($x1 + $x2) / 2}]
    set edge_y [expr {($y1 + $y2) / 2}]
    set inward_x [expr {[$inst getOrient] in {R0 MX} ? 1 : -1}]
    set inward_y [expr {$lane < 4 ? 1 : -1}]
    set notch_x [expr {$inward_x > 0 ? [list $edge_x $x2] : [list $x1 $edge_x]}]
    set notch_y [expr {$inward_y > 0 ? [list $edge_y $y2] : [list $y1 $edge_y]}]
    list [lindex $notch_x 0] [lindex $notch_y 0] [lindex $notch_x 1] [lindex $notch_y 1] \
        $edge_x $edge_y $inward_x $inward_y
}

foreach lane {0 1 2 3 4 5 6 7} {
    set notch [lrange [notch $lane] 0 3]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        create_obstruction -region $notch -layer $layer
    }
}

# TAPS
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# BUMPS
# The bumps sit at 50 um pitch over the die, centred on it, in columns that
# alternate VDD and VSS. Each column lies over M9 straps of its net, and each
# bump feeds them over its 16 um pad.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {$die_width / 2 - $bump_pitch * ($bump_columns - 1) / 2}]
set bump_y0 [expr {$die_height / 2 - $bump_pitch * ($bump_rows - 1) / 2}]
set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set row 0} {$row < $bump_rows} {incr row} {
        lappend bumps $net [expr {$bump_x0 + $bump_pitch * $column}] [expr {$bump_y0 + $bump_pitch * $row}]
    }
}

# POWER GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the spine's cells. M7
# straps run over the whole die and meet the tiles' M6 pins; M8 and M9 carry
# power only. M8 is nearly a plane at its widest straps, each net 2 um wide
# every 6 um, so that no current runs far on the thin M7. M9 lies under the
# bump columns as two 2 um straps 5 um apart, each net every 100 um. Via cut
# pitches keep the V6 and V8 arrays within the kit's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
set m9_width 2.0
set m9_offsets {-2.5 2.5}
foreach net {VDD VSS} first [list $bump_x0 [expr {$bump_x0 + $bump_pitch}]] {
    foreach offset $m9_offsets {
        add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch [expr {2 * $bump_pitch}] \
            -offset [expr {$first + $offset - $core_margin}]
    }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tiles -macro -cells ppg_tile -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid srams -layers {M4 M5}

# The M5 and M6 straps of the spine would run on over a tile wherever its
# abstract leaves room, up to its wires' ends, and its drawn shapes along the
# notch leave room. They are kept off the tiles while the grid is built.
# An M7 strap that stops at a notch ends at its last M8 via, which can lie
# closer to the notch's obstruction than M7 spacing allows (0.04 um at the
# north row's notches), so on M7 each notch is held 0.5 um deeper toward the
# spine while the grid is built.
set tile_keepouts {}
foreach lane {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_lane$lane] getBBox]
    foreach layer {M5 M6} {
        lappend tile_keepouts [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [notch $lane] x1 y1 x2 y2 edge_x edge_y inward_x inward_y
    if {$inward_y > 0} {
        set y1 [expr {$y1 - 0.5}]
    } else {
        set y2 [expr {$y2 + 0.5}]
    }
    lappend tile_keepouts [odb::dbObstruction_create $block [[$block getTech] findLayer M7] \
        [um $x1] [um $y1] [um $x2] [um $y2]]
}
pdngen
foreach keepout $tile_keepouts {
    odb::dbObstruction_destroy $keepout
}

# The tile's abstract has no cut layers, so the router would drop vias onto
# the tile's M5 pins on its spine edge beside the tile's own vias under them,
# a V4 spacing error seen only in the GDS. V4 and V5 are closed over every
# tile, and its pins are reached on M5 from the spine.
foreach lane {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_lane$lane] getBBox]
    foreach layer {V4 V5} {
        odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Where a tile's M6 pin ends under an M7 strap, the top's grid and the
# tiles' grid each put V6 arrays at the crossing, and the cuts of the
# narrower ones break the cut spacing of the full array over them. A V6 via
# that lies mostly inside a larger one of its net is removed.
set removed 0
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [$wire getBlockVia] ne ""
                    && [[[$wire getBlockVia] getBottomLayer] getName] eq "M6"} {
                lappend vias $wire
            }
        }
    }
    set boxes [lmap via $vias { list $via [$via xMin] [$via yMin] [$via xMax] [$via yMax] }]
    set inner {}
    foreach box $boxes {
        lassign $box via x1 y1 x2 y2
        foreach other $boxes {
            lassign $other other_via other_x1 other_y1 other_x2 other_y2
            set overlap_x [expr {min($x2, $other_x2) - max($x1, $other_x1)}]
            set overlap_y [expr {min($y2, $other_y2) - max($y1, $other_y1)}]
            set area [expr {($x2 - $x1) * ($y2 - $y1)}]
            if {$overlap_x > 0 && $overlap_y > 0 && 2 * $overlap_x * $overlap_y >= $area
                    && $area < ($other_x2 - $other_x1) * ($other_y2 - $other_y1)} {
                lappend inner $via
                break
            }
        }
    }
    foreach via $inner {
        odb::dbSBox_destroy $via
        incr removed
    }
}
puts "grid: $removed V6 vias inside larger ones removed"

# FEED POINTS
# Each bump's pad must cover an M9 strap of its own net. Its feed points for
# the sign-off drop are three points on each of its column's straps under
# the pad, written as a part of the sign-off configuration.
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend m9_straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set feed_points {VDD {} VSS {}}
foreach {net bump_x bump_y} $bumps {
    set found 0
    foreach box [dict get $m9_straps $net] {
        lassign $box x1 y1 x2 y2
        set strap_x [expr {($x1 + $x2) / 2.0 / $dbu}]
        if {abs($strap_x - $bump_x) < $bump_pad / 2 && [um [expr {$bump_y - 6}]] >= $y1 && [um [expr {$bump_y + 6}]] <= $y2} {
            set found 1
            break
        }
    }
    if {!$found} {
        set spans [lmap box [dict get $m9_straps $net] {
            format "%.2f-%.2f" [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 2] / double($dbu)}]
        }]
        error [format "bump %s at (%.2f, %.2f) um is on no M9 strap of its net (straps at x %s um)" \
            $net $bump_x $bump_y [join [lsort -unique $spans] ", "]]
    }
    foreach strap $m9_offsets {
        foreach offset {-6 0 6} {
            dict lappend feed_points $net [format {["M9", %.3f, %.3f]} [expr {$bump_x + $strap}] [expr {$bump_y + $offset}]]
        }
    }
}
set channel [open $out/bumps.toml w]
puts $channel "# Generated by the top's floorplan (flow/top/floorplan.tcl): bump feed points"
puts $channel "# for the sign-off drop. Do not edit; make top-bumps copies it here."
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \["
    puts $channel "    [join [dict get $feed_points $net] ",\n    "],"
    puts $channel "\]"
}
close $channel
puts [format "bumps %d: %d columns of %d at %.0f um pitch, from (%.2f, %.2f) um" \
    [expr {[llength $bumps] / 3}] $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0]

# PINS
# Each DAC port is the serializer's landing pin, just inside its tile's
# notch on the tile pin's layer and track, and the router joins the two by a
# short straight wire. On the pin's layer (M4 on the notch's upright edge, M5
# on its level edge) the notch's obstruction then starts just past the
# landing pins; the other layers keep the whole notch.
foreach lane {0 1 2 3 4 5 6 7} {
    lassign [notch $lane] x1 y1 x2 y2 edge_x edge_y inward_x inward_y
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in {M4 M5}
                && [$box xMin] == [um $x1] && [$box yMin] == [um $y1]
                && [$box xMax] == [um $x2] && [$box yMax] == [um $y2]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {$inward_x > 0} {
        create_obstruction -region [list [expr {$x1 + $landing_band}] $y1 $x2 $y2] -layer M4
    } else {
        create_obstruction -region [list $x1 $y1 [expr {$x2 - $landing_band}] $y2] -layer M4
    }
    if {$inward_y > 0} {
        create_obstruction -region [list $x1 [expr {$y1 + $landing_band}] $x2 $y2] -layer M5
    } else {
        create_obstruction -region [list $x1 $y1 $x2 [expr {$y2 - $landing_band}]] -layer M5
    }

    set tile [$block findInst u_lane$lane]
    foreach iterm [$tile getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match dac_* $pin]} {
            continue
        }
        set port [string map [list dac_ dac${lane}_] $pin]
        set bterm [$block findBTerm $port]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        set near_x [um [expr {$edge_x + $inward_x * $landing_near}]]
        set far_x [um [expr {$edge_x + $inward_x * $landing_far}]]
        set near_y [um [expr {$edge_y + $inward_y * $landing_near}]]
        set far_y [um [expr {$edge_y + $inward_y * $landing_far}]]
        set bpin [odb::dbBPin_create $bterm]
        switch [$layer getName] {
            M4 {
                odb::dbBox_create $bpin $layer [expr {min($near_x, $far_x)}] [$box yMin] \
                    [expr {max($near_x, $far_x)}] [$box yMax]
            }
            M5 {
                odb::dbBox_create $bpin $layer [$box xMin] [expr {min($near_y, $far_y)}] \
                    [$box xMax] [expr {max($near_y, $far_y)}]
            }
            default {
                error "tile pin $pin of u_lane$lane is on [$layer getName], not M4 or M5"
            }
        }
        $bpin setPlacementStatus FIRM
    }
}

# The tile's own output registers and buffers drive the DAC ports, a short
# wire away. Repair would put buffers of the top between them and draw wires
# into the corners of the notches, so their nets are left as they are.
foreach net [$block getNets] {
    if {[string match dac* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set west_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match dac* $name] && [$port getSigType] eq "SIGNAL"} {
        lappend west_pins $name
    }
}
set west_pins [lsort -dictionary $west_pins]
set pin_pitch 0.48
set y [expr {($spine_bottom + $spine_top) / 2 - $pin_pitch * ([llength $west_pins] - 1) / 2}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

# SCAN FLIP-FLOPS
# The constraints are read once the cells are swapped, since exceptions on
# the old cells would be dropped with them.
scan_swap scan_en
read_mode all 0

# UNITS
# Sequencer N starts in the upper half of its column's gap, under its tile's
# symbol pins, and sequencer N+4 in the lower half, with the column's
# distribution between them. The ring master, the register node and the scan
# ends start at the west end by the host and tester pins, west of column 0's
# SRAMs.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set units {}
for {set column 0} {$column < 4} {incr column} {
    set middle [expr {$x($column) + $tile_width / 2}]
    set gap_west [expr {$middle - $sram_gap + $halo_x}]
    set gap_east [expr {$middle + $sram_gap - $halo_x}]
    lappend units seq$column [list [list $gap_west $spine_middle $gap_east $spine_top]] \
        [list u_seq$column u_sram$column]
    lappend units seq[expr {$column + 4}] [list [list $gap_west $spine_bottom $gap_east $spine_middle]] \
        [list u_seq[expr {$column + 4}] u_sram[expr {$column + 4}]]
    lappend units column$column \
        [list [list $gap_west [expr {$spine_middle - 6}] $gap_east [expr {$spine_middle + 6}]]] \
        [list u_column$column]
}
set west_end [list $margin $spine_bottom [expr {$x(0) + $tile_width / 2 - $sram_gap - $sram_width - $halo_x}] $spine_top]
lappend units ring [list $west_end] {u_ring_master u_top_regs}
seed_units $units [list $west_end]

report_design_area
save_stage floorplan
