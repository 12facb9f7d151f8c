# gatesyn tools/synth.tcl TOP OUT_DIR THREADS [ORDER]
# Run from the project's root. Writes OUT_DIR/synth.v and its reports.
lassign $argv top out_dir threads order
source flow/kit.tcl
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES AT THE SLOW CORNER
foreach lib $kit_libs(SS) {
    read_liberty $lib
}
if {$top eq "ppg_top"} {
    read_liberty $kit_sram_lib
}
read_lef -tech $kit_tech_lef
read_lef $kit_cell_lefs
if {$top eq "ppg_top"} {
    read_lef $kit_sram_lef
}
set_dont_use $kit_dont_use

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the
# equivalence check and the scan flow find them; only unread ones go.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Modules stay as groups of cells under their instance names (u_farrow0,
# u_timing and so on), which the floorplan's regions query; logic is still
# optimised across their borders.
set_keep_hierarchy -all -across
set_keep_hierarchy ppg_clock_mux

# SOURCES
set sources [lsort [glob rtl/*.v]]
if {$top eq "ppg_top"} {
    read_rtl -top $top -blackbox ppg_tile $sources
} elseif {$order ne ""} {
    read_rtl -top $top -parameter ORDER=$order $sources
} else {
    read_rtl -top $top $sources
}

# CONSTRAINTS
# Functional mode sets the clocks that synthesis builds for. The constraints
# read the period from the speed grade's design file, and read_sdc reads only
# in the folders it is given.
set SIGNOFF_MODE func
set chains_stitched 0
read_sdc -read_dir /opt/signoff -read_dir designs constraints/$top.sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results -power > $out_dir/synth_results.txt
report_power > $out_dir/synth_power.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
