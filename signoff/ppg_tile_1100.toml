# The 1.1 GHz speed grade of the tile. Its modes name the grade, whose design
# file gives the constraints their period.
include = "signoff/ppg_tile_1100.limits.toml"
design = "designs/ppg_tile_1100.json"

[files]
synth = "build/ppg_tile_1100/synth.v"
def = "build/ppg_tile_1100/final.def"
gds = "build/ppg_tile_1100/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppg_tile.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "capture"
sdc = ["constraints/ppg_tile.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/ppg_tile.sdc"]
vars = { GRADE = "1100" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# PORT BUDGETS AT THE TILE'S EDGE
# Derived in the implementation plan (Timing budgets at the tile's edge) as
# shares of the period of each port's clock, and written so in the tile's
# constraints. The DAC port's absolute budget is in the limits.
[[timing.port]]
name = ["sym_*", "rst_n"]
modes = ["func", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_pct = [50.0, 80.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [50.0, 80.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_mode", "scan_en"]
modes = ["func", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "latch"
names = ["u_lockup*.u_latch"]
reason = "one lockup latch ends each scan chain, transparent while the chain's shift phase is low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile's registers need only scan_en; scan_mode stays on the tester port that every level carries"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_hold.request", "u_ring_node.u_hold.acknowledge", "u_ring_node.u_hold.core_loaded", "u_ring_node.u_hold.ring_released", "u_ring_node.u_snapshot.acknowledge", "u_ring_node.u_snapshot.answer"]
reason = "request, acknowledge, reload and snapshot toggles, and the ring reset's release into the core domain, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*"]
to = ["u_ring_node.u_hold.core_copy"]
reason = "held copies stay unchanged until the acknowledge returns; the core loads them on the edge of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot.snapshot"]
to = ["u_ring_node.u_snapshot.status_ring"]
reason = "the core holds the status snapshot until the ring side has copied it on the edge of the synchronized answer toggle"

# POWER
# The workload's steady state, after the configuration over the ring
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# TILE PORT BENCH
# The tile alone, so that its symbol port can be driven in the first cycle
# after rst_n, which the top's sequencers never do
[[extra_bench]]
top = "ppg_tile_port_tb"
files = ["tb/ppg_tile_port_tb.sv"]
plusargs = ["+test=start_after_reset"]
