source flow/procs.tcl

# Power of the synthesized netlist at one corner (CORNER from the
# environment), with the timer's default activity: inputs toggle at 0.1 of
# each clock edge and registers pass it on. No clock tree and no wires.
set corner $::env(CORNER)
read_kit $corner
read_verilog $out/synth.v
link_design $design
read_mode func 0
report_power > $out/synth_power_[string tolower $corner].txt
