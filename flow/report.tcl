source flow/procs.tcl

# Timing of one placed stage in one mode: STAGE and MODE from the environment
set stage $::env(STAGE)
set mode $::env(MODE)
read_kit SS
read_db $out/$stage.odb
read_mode $mode 1
estimate_parasitics -placement

check_setup -verbose > $out/${stage}_$mode.check.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/${stage}_$mode.setup.txt
report_checks -path_delay min -group_path_count 5 > $out/${stage}_$mode.hold.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
puts [format "timing %s %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $stage $mode $wns $tns $whs]
set channel [open $out/${stage}_$mode.summary.txt w]
puts $channel [format "mode %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $mode $wns $tns $whs]
close $channel
