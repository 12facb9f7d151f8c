# Verilog netlist of a placed or routed DEF, for simulation. DEF and NETLIST
# come from the environment, and BLOCK_LEFS lists the LEFs of hardened blocks
# and SRAMs that the DEF places.
source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
