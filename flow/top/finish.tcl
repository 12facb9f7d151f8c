source flow/procs.tcl
source flow/top/common.tcl

set_thread_count 6
read_top_corners
read_db $out/route.odb
set ::clock_tree_built 1
read_top_mode all
file delete $out/final.timing.txt

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/final.v

# PARASITICS
# The top's own wires; each tile brings its own parasitics.
set_extraction_rules_file $kit_rcx_rules
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/final.spef
read_spef $out/final.spef

report_design_area
report_corners final all $out/final.timing.txt
set_mode shift
read_top_mode shift
report_corners final shift $out/final.timing.txt

# FIGURES
# The top's own cells: tiles, SRAMs, fill, decap and taps left out. Hold
# buffers are those that hold repair named, at every stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]
            || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    set area [inst_area $inst $dbu]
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
set channel [open $out/final.figures.txt w]
foreach {label value} [list \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    die_width_um [format %.2f [expr {double([$die dx]) / $dbu}]] \
    die_height_um [format %.2f [expr {double([$die dy]) / $dbu}]] \
    die_area_um2 [format %.1f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    hold_buffers $hold_count \
    hold_buffer_area_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]] {
    puts "figure $label $value"
    puts $channel "$label $value"
}
close $channel
