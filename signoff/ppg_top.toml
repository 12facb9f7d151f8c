include = "signoff/ppg_top.limits.toml"
design = "designs/ppg_top.json"

[files]
synth = "build/ppg_top/synth.v"
def = "build/ppg_top/place.def"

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
lib = { slow = "build/ppg_tile/ppg_tile_SS.lib", typical = "build/ppg_tile/ppg_tile_TT.lib", fast = "build/ppg_tile/ppg_tile_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# POWER
# The workload's steady state, after the configuration over the ring
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
