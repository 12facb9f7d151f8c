source flow/procs.tcl
source flow/tile/common.tcl
source flow/clock_sinks.tcl

# The count and mean latency of the registers behind each clock port of the
# routed tile in shift mode, at one corner (CORNER) from sign-off's
# parasitics (SPEF), written to SINKS. The top's flow adds them to the
# arrival at each tile's clock pin to find the mean clock arrival over the
# registers of both levels, which flat timing counts port budgets from.
# Ports without drivers, as for the views.
set corner $::env(CORNER)
set_thread_count 8
read_kit $corner
read_db $out/final.odb
set ::clock_tree_built 1
set ports_without_drivers 1
read_tile_mode shift
read_spef $::env(SPEF)

set channel [open $::env(SINKS) w]
puts $channel "# Written by flow/tile/sinks.tcl at $corner in shift mode: clock, port, registers, mean latency in ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock sinks: $name has [llength $sources] sources"
    }
    set latencies [clock_sink_latencies $name]
    if {[dict size $latencies] == 0} {
        continue
    }
    if {[dict size $latencies] != 1} {
        error "clock sinks: $name has latencies in [dict size $latencies] scenes"
    }
    set values [dict values [lindex [dict values $latencies] 0]]
    puts $channel [format "%s %s %d %.3f" $name [get_full_name [lindex $sources 0]] [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $channel
