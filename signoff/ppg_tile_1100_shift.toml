# Power and drop of the tile on the shift workload (random data through every
# chain on all four phases), run with --only power,ir. The rest of the tile's
# sign-off is in its own configuration.
include = "signoff/ppg_tile_1100.limits.toml"
design = "designs/ppg_tile_1100.json"

[files]
synth = "build/ppg_tile_1100/synth.v"
def = "build/ppg_tile_1100/final.def"
gds = "build/ppg_tile_1100/final.gds"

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
