source flow/kit.tcl

# Picture of the routed tile, drawn by OpenROAD from its DEF: OUT from the environment
set out $::env(OUT)
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $out/final.def

# Supply wires and fill hide the signal routing
set options {}
foreach option {Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
    lappend options -display_option [list $option false]
}
save_image -resolution 0.1 {*}$options $out/final.png

# The bottom pin row's east end, scan_out[5] to [7]: each pin is reached by
# a via inside it, and no metal of the tile lies in the end-of-line
# keep-out past its inner end (flow/pin_keepout.tcl)
save_image -resolution 0.002 -area {77.0 0 78.9 0.6} {*}$options $out/pins.png
