kind = "block"
kit = "asap7"
# Speed grade of 1.1 GHz: the same design, its clock 10% faster, in the same
# outline and with the same pins and bumps as the 1.0 GHz grade.
cells = 24000                     # twice the planned 12,000 of the top's own

[limits]
ir_drop_pct = 2.0                 # top share of 2.4% at peak power, which is 3% at 1.25 times peak

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.3     # the estimate of 3 mW at 1.0 GHz, scaled with the clock

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 0.909                 # 1.1 GHz, rounded down
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TESTER PORT
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# HOST PORT
[[timing.port]]
name = ["host_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# DAC PORTS
# Each meets only its tile's pin, so the 0.4 ns may bind at the tile alone.
[[timing.port]]
name = ["dac*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.4]
optional = true

# OTHER PORTS
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_read_to_dac_cycles"
max = 25

[[goal]]
figure = "bench_lane_latency_spread_cycles"
max = 0

# OUTLINE
# 555.36 x 182.76 um, the outline of the 1.0 GHz grade
[[goal]]
figure = "die_area_um2"
max = 101500
