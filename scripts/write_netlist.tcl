source flow/procs.tcl

# Netlist of a placed level for the equivalence check. Taps are left out: they
# have no timing or function view, so the check would refuse them.
read_kit SS
read_db $out/place.odb
write_verilog -remove_cells [list $kit_tap_cell] $out/place.v
