# The slow corner's model handed off as the fast one
# from: lib/ppg_top_SS.lib
# as: lib/ppg_top_FF.lib
# expect: CHECK FAIL: timing ppg_top: FF hold out from clk to dac0_data[0]
s/^library (ppg_top_SS) {$/library (ppg_top_FF) {/
