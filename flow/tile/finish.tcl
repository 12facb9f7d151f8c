source flow/procs.tcl
source flow/tile/common.tcl

set_thread_count 8
read_kit_corners
read_db $out/route.odb
set ::clock_tree_built 1
read_tile_mode all
file delete $out/final.timing.txt

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/final.v

# PARASITICS
set_extraction_rules_file $kit_rcx_rules
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/final.spef
read_spef $out/final.spef

report_design_area
report_corners final all $out/final.timing.txt

# FIGURES
# Cell area leaves out fill, decap and taps. The L is the die without the
# notch, and its rows are the core. Hold buffers are those that hold repair
# named, at every stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set notch_area 0.0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch_area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set l_area [expr {$die_area - $notch_area}]
set channel [open $out/final.figures.txt w]
foreach {label value} [list \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    tap_area_um2 [format %.1f $tap_area] \
    l_area_um2 [format %.1f $l_area] \
    l_row_area_um2 [format %.1f $row_area] \
    utilization_l_pct [format %.1f [expr {100 * ($cell_area + $tap_area) / $l_area}]] \
    utilization_rows_pct [format %.1f [expr {100 * ($cell_area + $tap_area) / $row_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    hold_buffers $hold_count \
    hold_buffer_area_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]] {
    puts "figure $label $value"
    puts $channel "$label $value"
}
close $channel
