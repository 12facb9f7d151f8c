kind = "block"
kit = "asap7"
# Speed grade of 1.1 GHz: the same design, its clock 10% faster, in the same
# outline and with the same pins as the 1.0 GHz grade.
cells = 48000                     # twice the planned 24,000

[limits]
ir_drop_pct = 0.4                 # tile share of 2.4% at peak power, which is 3% at 1.25 times peak

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# DAC PORT
[[timing.port]]
name = ["dac_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.4]            # serializer adjacent

# THROUGHPUT (8.8 GS/s per lane at 1.1 GHz)
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 8.0

# OUTLINE
# 129.60 x 64.80 um, the outline of the 1.0 GHz grade
[[goal]]
figure = "die_area_um2"
max = 8400
