The tile from placement to GDS
==============================

The tile went from placement to GDS with ``make tile-final tile-views`` and
two whole sign-off runs, then once more with a smaller L.

Clock tree
----------

The tree builder traced ``clk`` through the four group muxes and built one
tree of 4,364 sinks, and a ring tree of 283. As it came, the timer put the clk
groups at 141 to 197 ps of insertion, the ring tree 93 ps early, and the
lockup latches about 120 ps early on branches of their own. The merged mode
also showed a hold miss of 5,018 ps at the mux select pins, a clock gating
check that no real mode has, since the select changes only with the clocks
parked. The flow now replaces the builder's buffers ahead of the muxes by one
BUFx12f a port, moves each lockup to its group's nearest leaf net, and pads
the mux outputs so that every group's mean arrival meets the latest one over
both corners; the select pins get a flow-only false path in the merged mode.
Sign-off then read 13 ps of skew, 6 ps of port skew and 183 ps of insertion at
SS (run lead_tile_slack).

Building trees only below the mux and clock-gate outputs was tried and
dropped: skew rose to 190 ps, setup to -55.9 ps and hold to -91 ps.

Routing
-------

The first detailed route left 139 violations, all at the 66 DAC pins on the
notch edges, against the notch's obstructions and the grid's M4 via pads.
Setting the pins back two tracks from the notch (0.096 um) cleared them.

With later RTL, global route ended one track over on M4 at the notch's inner
corner, where placement packed the timing unit at 70 to 75% against 43% over
the tile. Keeping cells 1.5 um away from the corner before the tree took the
first-pass overflow from 660 to 577 tracks and the final one to 0, and setup
from +26 to +41 ps.

Shift mode at FF missed hold by 4.4 ps on the ring inputs and the chain hops
into the ring registers: the merged mode's crossing exceptions, set between
register sets, also dropped these shift paths, and the ring tree balanced at
SS ran 24 ps late at FF. Balancing over both corners and a hold pass in shift
mode gave +9.9 ps. Sign-off's electrical check then found 28 ports that met
logic with no buffer, and every port now has one.

Sign-off
--------

================ ================================================================
Run              Result
================ ================================================================
tile_full, 1     23 checks passed; structure (lockups and scan_mode not listed) and
                 crossings (225 unlisted) failed
tile_full, 2     25 passed, among them placement, routing, drc (no marker beyond
                 the stock ones), lvs, grid, equiv, gatesim, coverage (99.5% of
                 lines), mutants (27 of 30, 16 of 20), slack and clocks; power
                 failed, ir and record errored
lead_tile_cdc    structure and crossings pass with the lockups, scan_mode and the
                 ring node's crossings listed
lead_tile_slack  slack, electrical and clocks pass on the L sized at 5%
================ ================================================================

Power fails because the workload run drives ``ring_clk`` at 2.63 ns to keep
the bench within its time, while sign-off takes the power run at the func
mode's 10 ns; drop then has no power figure. Both stand in the pending list.

Utilization
-----------

The first routed tile grew only 1.5% in area from placement (163 hold
buffers, 0.37% of the area) and filled 54.4% of an L sized with 12% for the
tree and repair. The allowance is now 5%: the box is 129.6 x 64.8 um, the L
6,299 um2, and the routed tile fills 57.1% of it, within a point of the 58%
target, with 0 overflow, 0 router violations, setup +34.8 ps at SS and hold
+11.8 ps at FF by sign-off (lead_tile_slack, commit 38d2d23).

Not checked on that last layout: the whole sign-off (it was run on the layout
of 194ecef), IR drop and power.
