source flow/procs.tcl
source scripts/scan_swap.tcl

read_kit SS
read_verilog $out/synth.v
link_design $design

# SIZE OF THE L
# The L is sized so that the routed tile fills 58% of it. The cells of the
# synthesized netlist count with their scan twins, and the clock tree, timing
# repair and hold buffers are allowed 5% on top (the first routed tile grew
# by 1.5% from placement, with 163 hold buffers, and reached 54.4% of an L
# sized with 12%). The box is 2:1 and the
# notch its top right quarter, so the L is 3/8 of W^2. Rows are 0.27 um and
# sites 0.054 um; with a margin of 1.08 um the box is (2.16 + 0.27 R) by
# (4.32 + 0.54 R) for R rows, and R is even so that the notch starts on a row
# boundary.
set allowance 0.05
set utilization 0.58
set margin 1.08
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
}
set final_area [expr {($cell_area + $scan_area) * (1 + $allowance)}]
set l_area [expr {$final_area / $utilization}]
set box_width [expr {sqrt($l_area * 8 / 3)}]
set rows [expr {2 * int(ceil(($box_width / 2 - 2 * $margin) / $kit_row_height / 2))}]
set sites [expr {40 + 10 * $rows}]
puts [format "L sized: cells %.0f um2, scan twins %.0f um2, with %.0f%% for tree and repair %.0f um2,\
    at %.0f%% an L of %.0f um2, so %d rows" \
    $cell_area $scan_area [expr {100 * $allowance}] $final_area [expr {100 * $utilization}] $l_area $rows]

# A faster speed grade keeps this L, the 1.0 GHz grade's of release 1.1, so
# that a chip takes either grade in the same place. Its synthesis upsizes,
# and sized from its own netlist the L would grow.
set grade_rows 232
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    puts "speed grade $::env(GRADE): the 1.0 GHz grade's $grade_rows rows, where this netlist asks for $rows"
    set rows $grade_rows
    set sites [expr {40 + 10 * $rows}]
}
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site $kit_site
source $kit_tracks_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts "box $width x $height um, notch from ($notch_x, $notch_y)"

# NOTCH
# The notch belongs to the DAC serializer: rows stop at its left edge, and a
# placement blockage and obstructions on every routing layer keep cells,
# wires and supply straps out of it. The row just below it stops there too:
# its top rail would run along the notch's edge, where no strap can reach it.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y_dbu} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set step [$site getWidth]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL \
        [expr {($notch_x_dbu - $x) / $step}] $step
}
set notch [list $notch_x $notch_y $width $height]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region $notch -layer $layer
}

# SCAN FLIP-FLOPS
# The constraints are read once the cells are swapped, since exceptions on
# the old cells would be dropped with them.
scan_swap scan_en
read_mode all 0

# TAPS
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# POWER GRID
# M1 and M2 rails under M5 straps, with M6 straps on top as the tile's supply
# pins. The strap pitch is set for the Farrow arms, the densest current of
# the tile, and holds over the whole L.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# PINS
# Symbol, ring, scan, clock and reset pins sit in the middle of the bottom
# edge on M5, facing the spine. Lanes 0 to 3 of the sample bus leave on the
# notch's left edge (M4) and lanes 4 to 7 on its bottom edge (M5), with the
# markers at the inner corner.
set bottom_pins {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend bottom_pins "scan_in\[$chain\]"
}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend bottom_pins "sym_data\[$bit\]"
}
lappend bottom_pins sym_valid sym_sync sym_credit rst_n \
    clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 ring_clk \
    ring_rst_n ring_in_valid ring_in_frame
foreach bit {0 1 2 3 4 5 6 7} {
    lappend bottom_pins "ring_in_data\[$bit\]"
}
lappend bottom_pins ring_out_valid ring_out_frame
foreach bit {0 1 2 3 4 5 6 7} {
    lappend bottom_pins "ring_out_data\[$bit\]"
}
lappend bottom_pins scan_mode scan_en
foreach chain {0 1 2 3 4 5 6 7} {
    lappend bottom_pins "scan_out\[$chain\]"
}
set pin_pitch 0.48
set x [expr {$width / 2 - $pin_pitch * ([llength $bottom_pins] - 1) / 2}]
foreach pin $bottom_pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# Pins inside the die are not moved onto tracks by the placer: M4 and M5
# tracks start at 0.012 um with a pitch of 0.048 um.
proc on_track {value} {
    expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}
set pin_length 0.4
set left_pitch [expr {($height - $notch_y - 2.0) / 31}]
for {set bit 0} {$bit < 32} {incr bit} {
    set y [on_track [expr {$notch_y + 1.0 + $left_pitch * $bit}]]
    place_pin -pin_name "dac_data\[$bit\]" -layer M4 \
        -location [list [expr {$notch_x - $pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
}
set notch_pins [list {dac_marker[0]} {dac_marker[1]}]
for {set bit 32} {$bit < 64} {incr bit} {
    lappend notch_pins "dac_data\[$bit\]"
}
set bottom_pitch [expr {($width - $notch_x - 2.0) / ([llength $notch_pins] - 1)}]
set x [expr {$notch_x + 1.0}]
foreach pin $notch_pins {
    place_pin -pin_name $pin -layer M5 \
        -location [list [on_track $x] [expr {$notch_y - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $bottom_pitch}]
}

# UNITS
# Units start where the data flow puts them: the store, timing accumulator
# and jitter sources at the inner corner of the L, Farrow lanes 0 to 3 in the
# upper arm and 4 to 7 in the right arm, each by the notch edge its samples
# leave on, and the ring node along the bottom edge by the ring pins.
set strip [expr {$margin + 8.1}]
set left $margin
set right [expr {$width - $margin}]
set top [expr {$height - $margin}]
set bottom $margin
set quarter_x [expr {$width / 4}]
seed_units [list \
    ring [list [list $quarter_x $bottom [expr {3 * $quarter_x}] $strip]] {u_ring_node} \
    timing [list [list $left $strip $notch_x $notch_y]] {u_window u_timing u_jitter u_prbs} \
    farrow_upper [list [list $left $notch_y $notch_x $top]] {u_farrow0 u_farrow1 u_farrow2 u_farrow3} \
    farrow_right [list [list $notch_x $strip $right $notch_y]] {u_farrow4 u_farrow5 u_farrow6 u_farrow7} \
] [list [list $left $bottom $notch_x $top] [list $notch_x $bottom $right $notch_y]]

report_design_area
save_stage floorplan
