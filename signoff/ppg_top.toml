include = ["signoff/ppg_top.limits.toml", "signoff/ppg_top.bumps.toml"]

# PATIENCE
# Left at its default. Trial runs of the mutant check alone at patience 3,
# 4 and 12 (ppg_top_full_p3, ppg_top_p4, ppg_top_p12; record "Mutants and
# the testbench") gave every mutant's proofs the same CPU limits as without
# it, 20 s over the whole design and 36 s on a survivor's miter, and left the
# same six survivors undecided, so a larger value would only lengthen the
# other checks' time-outs.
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

# DAC PORTS
# Each DAC port meets only its tile's pin, by a short wire to the
# serializer's landing pin in the notch.
[[timing.analog_port]]
name = ["dac*_data*", "dac*_marker*"]
reason = "the DAC ports are the serializer's landing pins, joined only to the tile's DAC pins; the tile drives each from an output buffer of its own, and that buffer and the 0.4 ns budget are signed off at ppg_tile, while flat timing across both levels holds the budget at the top's ports"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lockup*/u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the chain entry latches take scan_in in the RTL and the end of the top's segment once stitched, and feed only scan inputs"

# STRUCTURE
[[allow]]
what = "latch"
names = ["u_lockup*.u_latch"]
reason = "a lockup latch ends the top's segment of each scan chain, transparent while the chain's shift phase is low"

# CLOCK-DOMAIN CROSSINGS
# Crossings inside the tiles are judged by the tile's own sign-off.
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_hold.request", "u_top_regs.u_hold.acknowledge", "u_top_regs.u_hold.core_loaded", "u_top_regs.u_hold.ring_released", "u_top_regs.u_snapshot.acknowledge", "u_top_regs.u_snapshot.answer"]
reason = "request, acknowledge, reload and snapshot toggles, and the ring reset's release into the core domain, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.held_*"]
to = ["u_top_regs.u_hold.core_copy"]
reason = "held copies stay unchanged until the acknowledge returns; the core loads them on the edge of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.command_start", "u_top_regs.command_stop", "u_top_regs.command_load", "u_top_regs.held_load_lane", "u_top_regs.held_load_address", "u_top_regs.load_data_low", "u_top_regs.load_data_high"]
to = ["u_top_regs.start_pulse", "u_top_regs.stop_pulse", "u_top_regs.load_command", "u_top_regs.load_lane", "u_top_regs.load_address", "u_top_regs.load_data"]
reason = "the one-shot commands and the SRAM load's lane, address and data are held on the ring side until the acknowledge returns; the core takes them on the edge of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_snapshot.snapshot"]
to = ["u_top_regs.u_snapshot.status_ring"]
reason = "the core holds the status snapshot until the ring side has copied it on the edge of the synchronized answer toggle"

# The chains are stitched by location, so the ring registers that end the
# top's segments follow the layout: the output registers of the ring master
# and of the top's node.
[[crossing]]
scheme = "other"
from = ["u_ring_master.host_out_*", "u_top_regs.u_port.ring_out_*"]
to = ["u_lockup*.u_latch"]
reason = "scan path only: the lockup latch passes shift data from the last ring register of the top's segment, and its output reaches only scan inputs, which scan_en holds deselected outside shift"

# POWER
# The workload's steady state, after the configuration over the ring
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
