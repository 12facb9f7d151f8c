source flow/procs.tcl
source flow/top/common.tcl

# Timing of one stage in one mode at both corners: STAGE and MODE from the
# environment. Wires are estimated from the placement or the global routes
# until the top is routed, and extracted after that.
set stage $::env(STAGE)
set mode $::env(MODE)
set_thread_count 6
read_top_corners
read_db $out/$stage.odb
set ::clock_tree_built 1
read_top_mode $mode
switch $stage {
    cts {
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $out/$stage.spef
    }
}

set report $out/${stage}_$mode
file delete $report.summary.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 \
        -fields {slew capacitance fanout} > $report.$corner.setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 > $report.$corner.hold.txt
}
report_clock_skew > $report.skew.txt
report_clock_latency >> $report.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
report_corners $stage $mode $report.summary.txt
