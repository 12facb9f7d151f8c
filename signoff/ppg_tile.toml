include = "signoff/ppg_tile.limits.toml"
design = "designs/ppg_tile.json"

[files]
synth = "build/ppg_tile/synth.v"
def = "build/ppg_tile/place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppg_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppg_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppg_tile.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
