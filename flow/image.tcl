source [file join [file dirname [info script]] kit.tcl]

# Picture of a stage's DEF, drawn by OpenROAD: DESIGN, OUT and STAGE from the environment
set design $::env(DESIGN)
set out $::env(OUT)
set stage $::env(STAGE)
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
if {$design eq "ppg_top"} {
    read_lef $kit_sram_lef
    read_lef [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "$out/../ppg_tile"}]/ppg_tile.lef
}
read_def $out/$stage.def

# Straps and rails hide the cells, and fill hides the logic
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option [list "Instances/Physical/Fill cell" false]
save_image -resolution [expr {$design eq "ppg_top" ? 0.24 : 0.1}] {*}$hidden $out/$stage.png
