# The top's model written with the derates taken off: its input checks then
# hold nominal delays, which a cell derate on the instance leaves as they are
# from: lib/ppg_top_SS.lib
# as: lib/ppg_top_SS.lib
# expect: CHECK FAIL: timing ppg_top: SS hold in from host_in_data[0] to ring_clk
source flow/procs.tcl
source flow/top/common.tcl

read_kit SS
read_db $out/final.odb
set ::clock_tree_built 1
set ports_without_drivers 1
read_top_mode all
read_spef $out/signoff/SS.spef
unset_timing_derate
write_timing_model -library_name ppg_top_SS -cell_name ppg_top $::env(VIEW)
