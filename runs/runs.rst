Runs
====

One row for each run that decided something. Slacks are the worst over the
func, capture and shift modes: setup at SS, hold at FF after the clock tree
and at SS before it. Area is standard-cell area without fill. Sign-off runs
are named by their output folder under ``build/signoff``.

=========================== ======= ===== =================== ======== ===== ======== ======== ===== =========
Run                         Commit  Level Stage reached       WNS (ps) TNS   Hold     Overflow DRC   Area um2
=========================== ======= ===== =================== ======== ===== ======== ======== ===== =========
orders (synthesis, ORDER 2) c8f1427 tile  synthesis           +6 est   0     n/a      n/a      n/a   3,089
first placement             6ef78b6 tile  placement, ideal    +33.2    0     -9.0     n/a      n/a   3,541
first placement             6ef78b6 top   placement, ideal    +93.9    0     +9.5     n/a      n/a   n/a
route 1, sign-off tile_full 4f13f9b tile  GDS, whole sign-off +41.2    0     +11.3    0        0     3,571
route 2, sign-off tile_full 194ecef tile  GDS, whole sign-off +47.6    0     +10.6    0        0     3,571
L at 5%, lead_tile_slack    38d2d23 tile  GDS, slack checks   +34.8    0     +11.8    0        0     3,569
placement on routed views   4f56f99 top   placement, ideal    +78.4    0     +11.2    n/a      n/a   n/a
clock tree (flow figures)   4b3bde0 top   clock tree          +81.7    0     +7.3     n/a      n/a   2,548
global route (flow figures) ed1be33 top   global route        +72.3    0     +13.0    5        n/a   n/a
ppg_tile, whole sign-off    67a4499 tile  GDS, SIGNOFF PASS   +34.8    0     +11.8    0        0     3,569
final (flow figures)        1109af2 top   GDS                 +86.0    0     +13.4    0        0     2,545
flat, make check-flat       1109af2 both  GDS, flat timing    +25.7    0     +10.4    0        0     n/a
ppg_top, whole sign-off 1   1109af2 top   GDS, 23 passed      +91.9    0     +12.6    0        0     2,545
ppg_top, whole sign-off 2   6252ccf top   GDS, SIGNOFF OPEN   +91.9    0     +12.6    0        0     2,545
so_top_landing, partial     a3ebc1c top   GDS, partial        +96.5    0     +10.9    14 edges 16    2,553
so_top_v4, partial          7d5c7ce top   GDS, routing, drc   +94.8    0     +12.6    14 edges 0     2,540
ppg_tile, make signoff      c1caf39 tile  GDS, SIGNOFF PASS   +34.8    0     +11.8    0        0     3,569
ppg_top, make signoff       c1caf39 top   GDS, SIGNOFF OPEN   +99.7    0     +13.0    14 edges 0     2,540
flat, make signoff          c1caf39 both  GDS, flat timing    +25.7    0     +10.2    n/a      n/a   n/a
ppg_tile, release 1.0       3a402dd tile  GDS, SIGNOFF PASS   +34.8    0     +11.8    0        0     3,569
ppg_top, release 1.0        3a402dd top   GDS, SIGNOFF OPEN   +45.7    0     +15.1    14 edges 0     2,531
ppg_top_release             3a402dd top   GDS, SIGNOFF FAIL   +45.7    0     +15.1    14 edges 0     2,531
flat, release 1.0           3a402dd both  GDS, flat timing    +16.8    0     +5.7     n/a      n/a   n/a
top spine, try 5 (flow)     4f0b3ff top   GDS                 +86.4    0     +15.2    0        0     2,544
r11_slack, partial          4f0b3ff top   GDS, slack checks   +87.2    0     +15.1    0        n/a   2,544
flat, top spine try 5       4f0b3ff both  GDS, flat timing    +25.7    0     +12.2    n/a      n/a   n/a
ppg_top, whole, top spine   480b77a top   GDS, SIGNOFF FAIL   +87.2    0     +15.1    0        0     2,544
ppg_tile, release 1.1       f085bc4 tile  GDS, SIGNOFF PASS   +34.8    0     +11.8    0        0     3,569
ppg_top, release 1.1        f085bc4 top   GDS, SIGNOFF OPEN   +87.2    0     +15.1    0        0     2,544
ppg_top_release, 1.1        f085bc4 top   GDS, SIGNOFF FAIL   +87.2    0     +15.1    0        0     2,544
flat, release 1.1           f085bc4 both  GDS, flat timing    +25.7    0     +12.2    n/a      n/a   n/a
lead_tile1000_slack         6d4da1a tile  GDS, slack checks   +34.8    0     +11.8    n/a      n/a   3,569
ppg_tile_1100, try 1        6d4da1a tile  GDS, FAIL on record +18.6    0     +11.9    0        0     3,604
ppg_tile_1100_record        6d4da1a tile  GDS, SIGNOFF PASS   +18.6    0     +11.9    0        0     3,604
ppg_tile_1100, release 1.2  6d4da1a tile  GDS, SIGNOFF PASS   +18.6    0     +11.9    0        0     3,604
flat, 1.1 GHz grade         6d4da1a both  GDS, flat timing    +14.6    0     +12.3    n/a      n/a   n/a
ppg_top_1100, try 1         6d4da1a top   GDS, crossings fail n/a      n/a   n/a      0        n/a   2,607
ppg_top_1100, try 2         76e3473 top   GDS, routing fails  n/a      n/a   n/a      0        16    2,607
lead_top1000_lef            0475620 top   GDS, routing only   n/a      n/a   n/a      0        0     2,544
ppg_top_1100, release 1.2   6e28fb3 top   GDS, SIGNOFF OPEN   +54.7    0     +18.4    0        16    2,607
ppg_top_1100_release        6e28fb3 top   GDS, SIGNOFF FAIL   +54.7    0     +18.4    0        16    2,607
tile route, pin keep-out    5f5f305 tile  detailed route      n/a      n/a   n/a      0        0     n/a
flat, 1.0 GHz, 1.3 dev      c32ac10 both  GDS, flat timing    +22.3    0     +12.2    n/a      n/a   n/a
flat, 1.1 GHz, 1.3 dev      c32ac10 both  GDS, flat timing    +14.5    0     +12.5    n/a      n/a   n/a
lead_ppg_top_routing        4b86054 top   GDS, routing only   n/a      n/a   n/a      0        0     2,536
lead_ppg_top_1100_routing   4b86054 top   GDS, routing only   n/a      n/a   n/a      0        0     2,538
ppg_tile, 1.3 dev, try 1    4b86054 tile  GDS, routing fails  +26.3    0     +12.0    0        9     3,569
ppg_tile, 1.3 dev           2ad5b48 tile  GDS, SIGNOFF PASS   +26.3    0     +12.0    0        0     3,569
ppg_tile_1100, 1.3 dev      2ad5b48 tile  GDS, SIGNOFF PASS   +18.5    0     +12.2    0        0     3,604
ppg_top, 1.3 dev            2ad5b48 top   GDS, SIGNOFF OPEN   +99.5    0     +14.0    0        0     2,536
ppg_top_1100, 1.3 dev       2ad5b48 top   GDS, SIGNOFF OPEN   +54.0    0     +14.2    0        0     2,538
quick_ppg_tile (mends)      ec869e6 tile  GDS, slack checks   +47.8    0     +10.2    0        0     3,579
quick_ppg_tile_1100         ec869e6 tile  GDS, slack checks   +35.0    0     +10.7    0        0     3,638
quick_ppg_top (mends)       ec869e6 top   GDS, slack checks   +85.8    0     +12.9    0        0     2,542
quick_ppg_top_1100          ec869e6 top   GDS, slack checks   +67.1    0     +13.5    0        0     2,538
flat, 1.0 GHz, mends        ec869e6 both  GDS, flat timing    +40.1    0     +10.4    n/a      n/a   n/a
flat, 1.1 GHz, mends        ec869e6 both  GDS, flat timing    +34.9    0     +11.5    n/a      n/a   n/a
ppg_tile, mends, try 1      bae877f tile  GDS, design fails   n/a      n/a   n/a      0        n/a   3,579
ppg_tile (mends)            f11e675 tile  GDS, SIGNOFF PASS   +47.8    0     +10.2    0        0     3,579
ppg_tile_1100 (mends)       f11e675 tile  GDS, SIGNOFF PASS   +35.0    0     +10.7    0        0     3,638
ppg_top, mends, try 1       f11e675 top   GDS, crossings fail +85.8    0     +12.9    0        n/a   2,542
ppg_top (mends)             184a924 top   GDS, SIGNOFF OPEN   +85.8    0     +12.9    0        0     2,542
ppg_top_1100 (mends)        184a924 top   GDS, SIGNOFF OPEN   +67.1    0     +13.5    0        0     2,538
=========================== ======= ===== =================== ======== ===== ======== ======== ===== =========

The rows from lead_tile1000_slack to ppg_top_1100_release are release
1.2's: the 1.1 GHz grade (run record "Speed grade of 1.1 GHz") and the
1.0 GHz checks beside it. The rows after them are release 1.3's
development build of both grades (run record "Release 1.3: both tops"):
its first tile run failed routing on the pin keep-out's obstructions,
which the flow then took out after routing (9 spacing faults, the DRC
column).
The rows from quick_ppg_tile on are the layouts of the mended RTL (run
record "Reset and PRBS order mends"); the first whole run of its tile was
stopped after its design check failed on the bench's 16 runs and its
references into the tile, which the next commit moved. The first whole
run of its top was stopped after its crossings check failed on a chain end
that the new layout moved (commit 184a924 names them by pattern).
Tries 1 and 2 of the grade's top were stopped at their first failed check:
crossings (a scan register that the configuration did not list) and
routing (16 end-of-line faults against the tile's abstract, which stand
open in the release run); their slack columns were not kept, since each
run empties its folder.

The tile's power on the functional workload, with the ring clock at 10 ns,
was 9.77 mW at TT averaged over the whole run, with static drop 0.165% on VDD
and 0.140% on VSS (run v3_power, commit 2952aee). Over the workload's
steady-state window alone it is 13.6 mW, with drop 0.179% on VDD and 0.170%
on VSS against the tile's 0.4% share (run lead_power, commit e8e9a59).

The tile's whole sign-off (run ``ppg_tile``, begun on the tree of commit
67a4499) gave SIGNOFF PASS: 28 checks passed, among them drc, lvs, routing,
equiv and rtl, gatesim on the synthesised and final netlists from three
random starts and all ones, coverage (99.5% of lines, 99.2% of branches),
mutants (27 of 30, 16 of 20), slack, clocks, power (13.59 mW) and ir
(0.179% on VDD, 0.170% on VSS). Its figures are in ``runs/signoff.csv``,
written by that run's ``--record``. On the shift workload (run
so_tile_shift_power, commit fe3687e) the tile draws 2.13 mW with 0.018% drop
on VDD and 0.020% on VSS.

The top's functional workload, with each tile counted at its own run's
13.59 mW, draws 161.1 mW at TT with 1.22% drop on VDD and 1.24% on VSS
(run so_top_power, commit 1109af2). Its first whole sign-off (``ppg_top``,
commit 1109af2) passed 23 checks, drc, lvs, routing, levels, slack, clocks,
crossings, power and ir among them. It failed gatesim (the shift run took
only uninverted chains, and ring_reset failed from one random start), equiv
and rtl (the chain entry latches, rewired by stitching) and record (no row
yet); mutants, parasitics and electrical were open on their pending rows.
The second whole run (``ppg_top``, on the tree of commit 6252ccf, layout
of 1109af2) gave SIGNOFF OPEN: 25 checks passed, equiv and rtl among them
with the entry latches' D held, and gatesim passed every run but ring_reset
from one random start. Its figures are in ``runs/signoff.csv``. The open
items were the four pending rows: the control mutants, that ring_reset run,
and the DAC ports' buffers and parasitics (``tool:``). The ring_reset miss
came from the bench, which expected the SRAM model's preset in a word that
the load path can write during the first cycles of power-up from a random
start; the bench now takes such words as written (commit 23e913c).

On the shift workload the top draws 137.6 mW with 1.00% drop on VDD and
1.20% on VSS (run so_top_shift_power). Sign-off counts each tile there at
its own run's functional 13.59 mW, not its 2.13 mW in shift, so the figure
is high.

The records beside this table: "First synthesis and the choice of order",
"The tile from placement to GDS", "The top from its clock tree to GDS",
"Mutants and the testbench", "CI checks and what they were seen to fail
on", and the sign-off report excerpts of the whole runs. Area is the level's
own standard cells.

This pass moved the top's DAC ports to landing pins in the notches (record
"DAC landing pins of the top"). The rows of so_top_landing and so_top_v4
give the flow's own figures with the routing markers of the router's
checker; so_top_landing's sign-off ran out of time in its routing check and
failed drc on V4 spacing, and so_top_v4 passed both on the layout that make
signoff rebuilt. Global routing there leaves 14 gcell edges short of tracks
on DAC landing nets, which detailed routing clears.

``make signoff`` on a clean checkout of commit c1caf39 took 140 min 21 s.
The tile gave SIGNOFF PASS with the same figures as run ``ppg_tile`` of
67a4499, and the top SIGNOFF OPEN with 28 checks passed and the control
mutants open (13 of 20). The top's functional workload draws 161.1 mW with
1.23% drop on VDD and 1.26% on VSS, and its shift workload, with each tile
at its own 2.13 mW, 45.96 mW with 0.65% and 0.61% (runs ppg_top and
ppg_top_shift, estimates on the SRAM's model). The top's figures in
``runs/signoff.csv`` were written by that run's ``--record``.

Release 1.0 is ``make signoff RELEASE=1`` on a clean checkout of commit
3a402dd (195 min 5 s). The tile's models are now written from sign-off's
extraction with the derates loaded, so the top was laid out again on them:
its setup slack fell from +99.7 to +45.7 ps and its hold rose from +13.0 to
+15.1 ps, with the same outline and 18,442 placed cells. The tile's layout
did not change, and its release run gave the figures of run ``ppg_tile``
of 67a4499 again. The top's release run gave SIGNOFF FAIL on the control
mutants alone, with its figures equal to the ordinary run's. Flat hold in
shift at FF fell from +10.2 to +5.7 ps, on ``scan_in[2]`` into sequencer 1,
whose input delay counts from the mean arrival of ``scan_clk1`` at the
tiles' registers.

Release 1.1 is ``make signoff RELEASE=1`` on a clean checkout of commit
f085bc4 (196 min 16 s), with the top on the spine of 180 rows (record "Top
spine sized by its SRAMs"). The tile was rebuilt with the same DEF, Liberty
and SPEF as release 1.0, and its release run gave SIGNOFF PASS with the
same figures. The top's ordinary run gave SIGNOFF OPEN with 28 checks
passed, crossings among them after its lockup entry named the new chain
end, and its release run SIGNOFF FAIL with 29 passed, both on the control
mutants alone. The top's figures equal those of the whole run on 480b77a's
build. Its ``--record`` renewed the two rows of ``runs/signoff.csv`` that
run r11_record had left at release 1.0's values: 161.17 mW and 196,143 um
of wire. ``make handoff check-views check-cases-views`` took
2 min 58 s.
