include = ["signoff/ppg_top.limits.toml", "signoff/ppg_top.bumps.toml"]
design = "designs/ppg_top.json"

[files]
synth = "build/ppg_top/synth.v"
def = "build/ppg_top/final.def"
gds = "build/ppg_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppg_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppg_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "ppg_tile"
lef = "build/ppg_tile/ppg_tile.lef"
gds = "build/ppg_tile/final.gds"
lib = { slow = "build/ppg_tile/ppg_tile_SS.lib", typical = "build/ppg_tile/ppg_tile_TT.lib", fast = "build/ppg_tile/ppg_tile_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# STRUCTURE
[[allow]]
what = "latch"
names = ["u_lockup*.u_latch", "u_lane*.u_lockup*.u_latch"]
reason = "a lockup latch ends each scan chain of the top and of each tile, transparent while the chain's shift phase is low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the registers need only scan_en; scan_mode stays on the tester port that every level carries"

# CLOCK-DOMAIN CROSSINGS
# The register node of the top and the ring node of each tile carry the same
# hold and snapshot logic.
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_hold.request", "u_top_regs.u_hold.acknowledge", "u_top_regs.u_hold.core_loaded", "u_top_regs.u_snapshot.acknowledge", "u_top_regs.u_snapshot.answer",
        "u_lane*.u_ring_node.u_hold.request", "u_lane*.u_ring_node.u_hold.acknowledge", "u_lane*.u_ring_node.u_hold.core_loaded", "u_lane*.u_ring_node.u_snapshot.acknowledge", "u_lane*.u_ring_node.u_snapshot.answer"]
reason = "request, acknowledge, reload and snapshot toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.held_*", "u_lane*.u_ring_node.held_*"]
to = ["u_top_regs.u_hold.core_copy", "u_lane*.u_ring_node.u_hold.core_copy"]
reason = "held copies stay unchanged until the acknowledge returns; the core loads them on the edge of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_snapshot.snapshot", "u_lane*.u_ring_node.u_snapshot.snapshot"]
to = ["u_top_regs.u_snapshot.status_ring", "u_lane*.u_ring_node.u_snapshot.status_ring"]
reason = "the core holds the status snapshot until the ring side has copied it on the edge of the synchronized answer toggle"

# POWER
# The workload's steady state, after the configuration over the ring
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
