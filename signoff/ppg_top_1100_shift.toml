# Power and drop of the top on the shift workload (random data through every
# chain on all four phases), run with --only power,ir. The rest of the top's
# sign-off is in its own configuration. Each tile counts at its own shift
# power, which make signoff-tile-shift writes from the tile's shift run.
include = ["signoff/ppg_top_1100.limits.toml", "signoff/ppg_top.bumps.toml", "build/signoff/ppg_tile_1100_shift.power.toml"]
design = "designs/ppg_top_1100.json"

[files]
synth = "build/ppg_top_1100/synth.v"
def = "build/ppg_top_1100/final.def"
gds = "build/ppg_top_1100/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppg_top.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "capture"
sdc = ["constraints/ppg_top.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/ppg_top.sdc"]
vars = { GRADE = "1100" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "ppg_tile"
lef = "build/ppg_tile_1100/ppg_tile.lef"
gds = "build/ppg_tile_1100/final.gds"
lib = { slow = "build/ppg_tile_1100/ppg_tile_SS.lib", typical = "build/ppg_tile_1100/ppg_tile_TT.lib", fast = "build/ppg_tile_1100/ppg_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
mode = "shift"
workload = "test=shift +ring_period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
