source flow/procs.tcl
source flow/tile/common.tcl

# Setup endpoints of one stage in functional mode at SS whose slack is under
# MARGIN_PS, by unit, with the list itself: STAGE and MARGIN_PS from the
# environment. A margin above zero reads a stage against a shorter period,
# by the period's difference.
set stage $::env(STAGE)
set margin [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 0}]
set_thread_count 8
read_kit_corners
read_db $out/$stage.odb
set ::clock_tree_built [expr {$stage ne "place"}]
read_tile_mode func
switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $out/$stage.spef
    }
}

set report $out/${stage}_worklist
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -format end > $report.endpoints.txt

# UNITS
# The jitter sources and the Farrow lanes each count as units of their own.
set channel [open $report.endpoints.txt]
set lines [split [read $channel] "\n"]
close $channel
set units [dict create]
set total 0
foreach line $lines {
    if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
        continue
    }
    set path [split $endpoint /]
    set unit [lindex $path 0]
    if {$unit eq "u_jitter" && [llength $path] > 2} {
        set unit [lindex $path 0]/[lindex $path 1]
    } elseif {[llength $path] == 1} {
        set unit (top)
    }
    dict update units $unit entry {
        if {![info exists entry]} {
            set entry [list 0 $slack 0.0]
        }
        lassign $entry count worst sum
        set entry [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack - $margin}]]
    }
    incr total
}
set channel [open $report.txt w]
puts $channel [format "worklist %s: %d setup endpoints under %s ps at SS, functional mode" $stage $total $margin]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst sum
    puts $channel [format "  %-22s %5d endpoints, worst %7.1f ps, short by %9.1f ps in all" $unit $count $worst $sum]
}
close $channel
puts [string trimright [exec cat $report.txt]]
