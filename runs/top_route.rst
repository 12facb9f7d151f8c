The top from its clock tree to GDS
==================================

The top went from placement to GDS with ``make top-final``, on the routed
tile's views. Each change below was judged at the clock tree or the global
route before detailed routing was started.

DAC port nets
-------------

The first global route left 14 tracks of overflow, all at the inner corners
of the notches, on nets such as ``dac6_marker[0]`` and ``dac6_data[0..2]``.
Repair had put load and hold buffers of the top between each tile's DAC pin
and the top's port on that pin, so wires ran from the spine into the notch
corners. The DAC port nets are now left untouched at the top, since the tile's
own output buffers drive them and their budget is judged at the tile. The
overflow went to zero, and the hold buffers after the tree fell from 1,661 to
146. A project check (``make check-dac-ports``) reads both layouts and
finds each of the 528 top DAC ports on its tile's pin alone, and each of the
tile's 66 DAC ports driven by a buffer.

SRAM clocks
-----------

The plan has each SRAM clocked about 60 ps ahead of the registers, so that its
50 ps input hold is paid from setup slack. Placement had left all four core
clock muxes by the clock ports at the west end, so each group's tree began
there, and no branch net near a distant SRAM arrived early enough. Each core
mux now moves between its column's two SRAMs before the tree is built, and
each SRAM gets a clock buffer of its own, by the driver of its branch's net,
with BUFx2 delay buffers where the nearest net leads by too much.

=========================== ======================= ==========================
Flow figure                 SRAM on a branch net    own buffer, mux by SRAMs
=========================== ======================= ==========================
SRAM clock lead, slow       -54 to +47 ps           51 to 80 ps
SRAM clock lead, fast       -59 to +41 ps           41 to 52 ps
worst SRAM input hold       not reported            +12.9 to +68.9 ps
before repair
hold buffers after the tree 1,661 (5.37%)           146 (0.49%)
=========================== ======================= ==========================

The leads and hold slacks are the flow's estimates after the tree
(``cts.sram_clock.txt`` and ``make top-sram-hold``); sign-off treats the SRAM's
typical-only views as estimates too.

Power grid and routing
----------------------

M9 lies under a bump array of 11 columns by 4 rows at 50 um pitch, columns
alternating VDD and VSS. The floorplan checks that every bump's 16 um pad
covers an M9 strap of its net and writes feed points under each pad for the
sign-off drop (``make top-bumps``).

With M8 1.6 um wide every 50 um for each net and one 3.2 um M9 strap a
column, the drop on the functional workload was 2.50% on VDD and 4.74% on
VSS, over the 2.0% share, before the tiles' own power was even counted. The
worst points were the SRAMs and the spine's cells, where current ran tens of
um along the thin M7 (0.74 ohm/um at 0.544 um) between M8 straps. M8 is now
2 um wide, its largest width, every 6 um for each net, and each column has
two 2 um M9 straps 5 um apart. With every tile counted at 13.59 mW the top
draws 161.1 mW and drops 1.22% on VDD and 1.24% on VSS.

The first detailed route ended with 16 cut-spacing markers on V6, at two
places where a tile's M6 pin ends under an M7 strap and both the top's grid
and the tiles' grid put via arrays there. The floorplan now removes a V6 via
that lies mostly inside a larger one of its net (four of them), and detailed
routing ends with no violation.

Sign-off's electrical check then found ten ports that met logic with no
buffer; every port that switches now gets one, the DAC ports aside. Its slack
check found scan_in[7] 116 ps short in func and capture mode, into a ring
register through the hold buffers that shift mode needs; the port was timed
against clk. A scan_in port whose chain begins on the ring side of the
register node is now timed against ring_clk.

Results
-------

================ ==========================================================
Run              Result
================ ==========================================================
flow, final      setup +86.0 ps SS, hold +13.4 ps FF, shift hold +13.6 ps;
                 18,550 cells, 391 hold buffers (1.26% of cell area),
                 SLVT 3.7%, 0 routing violations, die 555.36 x 208.68 um
                 (commit 1109af2)
so_top_slack     slack failed (scan_in[7], -116 ps), electrical failed
                 (538 ports without a buffer)
so_top_timing    slack, corners, clocks, sdc, constrained and exceptions
                 pass; electrical fails on the 528 DAC ports and
                 parasitics on their 528 nets, which have no wire
flat, final      every mode at SS and FF met, worst setup +25.7 ps (inside
                 a tile) and hold +10.4 ps (``make check-flat``, 1109af2)
so_top_power     161.1 mW at TT; drop 1.22% VDD, 1.24% VSS (1109af2)
ppg_top, 1       23 checks pass, drc, lvs and levels among them; gatesim,
                 equiv, rtl and record fail, as the run table records
ppg_top, 2       SIGNOFF OPEN: 25 checks pass; the control mutants, one
                 gate-level ring_reset run and the DAC ports' two checks
                 are open on their pending rows
================ ==========================================================

The DAC ports lie on the tiles' pins by the plan, so their nets carry no
wire of the top and no buffer of the top. Sign-off reads the tile as a timing
view and reports both; they stand as pending rows whose reason begins with
``tool:``, and the DAC port check stands in.
