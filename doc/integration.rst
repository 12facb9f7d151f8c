Hornell-PPG integration notes
=============================

Hornell-PPG is delivered as one hard block, ``ppg_top``, of 555.36 by 182.76
um. Its eight lane tiles (``ppg_tile``) sit in two rows of four about a
horizontal spine that holds the eight pattern SRAMs and sequencers. Each tile
leaves a notch, a quarter of its box, for the lane's DAC serializer, and the
lane's samples and markers leave on the notch's two inner edges. Every port
and register is specified in the Hornell-PPG interface specification. These
notes add what the chip around the block must provide and respect.

Clocks
------

================ ============================ ================= =========================== ==========
Port             Period                       Source            Func and capture            Shift
================ ============================ ================= =========================== ==========
``clk``          1.0 ns                       chip core clock   runs, with capture pulses   held low
                                                                from the clock controller
``ring_clk``     10 ns, asynchronous to clk   chip, host side   runs, with capture pulses   held low
                                                                from the clock controller
``scan_clk0..3`` 10 ns, rising at 0, 2.5, 5.0 tester            held low                    runs
                 and 7.5 ns
================ ============================ ================= =========================== ==========

Each level splits its registers into four clock groups. A clock mux at the
entry of each group passes ``clk`` or ``ring_clk`` in func and capture and
the group's shift phase in shift, selected by ``scan_en``. The muxes switch
cleanly only while both of their inputs are low, which sets the scan protocol
below.

The flat timing of both levels together (``make check-flat`` on the final
layouts of release 1.1, commit f085bc4) measured these insertion
delays from the top's clock ports to the registers of both levels:

============ ================================ ================================
Clock        SS insertion, skew               FF insertion, skew
============ ================================ ================================
``clk``      352.5 to 496.1 ps, 141.9 ps      214.4 to 304.7 ps, 100.6 ps
``ring_clk`` 352.2 to 413.7 ps, 72.6 ps       218.3 to 257.8 ps, 56.4 ps
============ ================================ ================================

The DAC pins are timed against the mean arrival of ``clk`` at the tile's
registers. The chip's clock tree should therefore bring the serializer's
``clk`` to the notch with the tile's mean insertion delay, because any
difference comes out of the pins' output delay budget (see the timing table
under "Notches and DAC pins").

Resets
------

``rst_n`` belongs to ``clk`` and ``ring_rst_n`` to ``ring_clk``. Both are
active low and synchronous, and neither is synchronized inside the block, so
the chip must assert and release each one synchronous to its own clock. The
top's constraints give each half its clock's period (0.5 ns after ``clk`` and
5 ns after ``ring_clk``). The top passes ``rst_n`` through two register
stages to every lane, so all lanes leave reset in the same cycle.

What each reset clears and keeps is tabulated in the Hornell-PPG
implementation plan, section "Resets of one domain alone". For the chip this
means:

- ``rst_n`` alone stops every lane and zeroes the DAC pins. The ring still
  passes frames, but a core register access is refused, and
  ``host_in_ready`` is low from the end of the frame in progress. An access
  that reaches its node within three ``ring_clk`` cycles after ``rst_n``
  does is still answered done, and takes effect after the reset. After the
  release, each node reloads its core copies from the held copies before it
  takes a core access. Nothing written before is replayed.
- ``ring_rst_n`` alone clears the held copies and any frame in flight, holds
  every ring output low and ``host_in_ready`` low, and ignores the host
  port. The lanes keep running on their core copies until the reload after
  the release gives them the reset values.
- Both together is the power-up case. Every register takes its reset value,
  but the SRAMs are not cleared, so patterns must be loaded before a start.
  The testbench holds both for four ``ring_clk`` periods and 24 ``clk``
  cycles and then releases each at its own clock. Every bench test, on RTL
  and on the final netlists, starts this way.

The bench tests ``core_reset`` and ``ring_reset`` assert each reset alone in
mid-traffic and access the block in the first cycle after the release. While
the chains shift, both resets must be held inactive (high).

Host port
---------

The host reaches every register of the block through the ring master on
``ring_clk``. Bytes go in on ``host_in_data`` with ``host_in_valid``, and
``host_in_frame`` marks byte 0 of each seven-byte frame. The master takes a
byte when both valid and ready are high and takes a frame whole or not at
all. Frames come back on ``host_out_*`` after passing the eight tiles and
the top's own node, with a status byte that tells done, refused or no such
register. Every host pin has half the ``ring_clk`` period, in and out.

The frame format, the register maps and the outcome where requests meet are
in the Hornell-PPG interface specification, sections "Ring port", "Top
ports", "Tile registers", "Top registers" and "Requests that meet".

Notches and DAC pins
--------------------

The notch is the top right quarter of each tile in the tile's own frame,
64.8 by 32.4 um. The tiles' orientations put every notch along the die's
north or south edge, and the notches of lanes 0 and 1, 2 and 3, 4 and 5, 6
and 7 face each other across the channel between the pair. The notch belongs to the serializer:

- No cell of the tile or the top lies in it, and neither level has a supply
  shape on M1 to M7 there.
- The top obstructs M1 to M7 over the whole notch, except a band of 1.08 um
  along the inner edges on the DAC pins' own layers (M4 on the vertical edge,
  M5 on the horizontal one). That band holds the DAC ports and their wires.
- The top's M8 and M9 supply straps cross over the notch.

Each DAC port of the top is a landing pin for the serializer, a short way
into the notch on its tile pin's layer and track, and a routed wire of the
top joins it to the tile pin. The table below is generated from the top's
final layout and gives every pin of every lane in order along the notch's
inner edges. It starts where the vertical edge meets the tile's outer edge,
runs down to the inner corner and then out along the horizontal edge.
Coordinates in the tile's frame are the same for every lane, and those in the
top's frame have each tile's orientation applied.

.. include:: dac_pins.rst

Supply and bumps
----------------

The block has one supply pair, VDD and VSS. Bumps sit at 50 um pitch over
the whole die, 11 columns by 4 rows centred on it, each with a 16 um pad.
Whole columns alternate between the nets:

===== ======================================== =====
Net   Bump columns, x of the centres (um)      Bumps
===== ======================================== =====
VDD   27.68, 127.68, 227.68, 327.68, 427.68,   24
      527.68
VSS   77.68, 177.68, 277.68, 377.68, 477.68    20
===== ======================================== =====

The rows lie at y = 16.38, 66.38, 116.38 and 166.38 um. The block's supply
pins are the M9 straps under the bump columns, two of each column's net,
5 um apart. M8 and M9 carry power only, and signals stay on M1 to M7. The
grid of each level and the drop on both workloads are in Hornell-PPG power
and static drop.

Scan
----

Top chain ``k`` enters at ``scan_in[k]`` and shifts on ``scan_clk(k/2)``. It
passes the top's own segment ``k`` and a lockup latch, then chain ``k`` of
every tile in ring order (lanes 0, 1, 2, 3, 7, 6, 5, 4), and leaves at
``scan_out[k]`` from one more top register of its own phase. The tester must
follow this protocol:

#. Hold ``scan_mode`` high for the whole test, and ``rst_n`` and
   ``ring_rst_n`` high while the chains shift.
#. Before and after every change of ``scan_en``, park every clock low for
   one shift period (10 ns): all four shift phases, ``clk`` and
   ``ring_clk``.
#. Shift with ``scan_en`` high, all four phases at 100 MHz. Drive
   ``scan_in[k]`` and sample ``scan_out[k]`` against its chain's phase. The
   tester and the block each have half the period.
#. Capture with ``scan_en`` low. The chip's clock controller gives the
   capture pulses on ``clk`` and ``ring_clk``, timed as at 1.0 GHz.
#. Park again, raise ``scan_en`` and unload while the next pattern loads.

A bit shifted in comes out after exactly the chain's length in shift cycles,
inverted where the chain's number of inversions is odd:

===== ============= =========== ========== ============ ========
Chain Phase         Top segment Each tile  Total length Inverted
===== ============= =========== ========== ============ ========
0     ``scan_clk0`` 394         580        5,035        no
1     ``scan_clk0`` 396         581        5,045        no
2     ``scan_clk1`` 287         592        5,024        yes
3     ``scan_clk1`` 287         593        5,032        yes
4     ``scan_clk2`` 379         574        4,972        yes
5     ``scan_clk2`` 379         574        4,972        yes
6     ``scan_clk3`` 502         572        5,079        no
7     ``scan_clk3`` 501         573        5,086        yes
===== ============= =========== ========== ============ ========

The total length counts the top's segment, the eight tile chains and the
exit register. The lockup latches add no cycle. The figures are those of the
chain specification that ``make check-scan`` traced from the final layouts.

The scan shift simulation of ``make check-scan`` follows this protocol on the
final netlists and passes every chain through load, capture and unload. Two
runs of it break the protocol on purpose and fail as expected:

- ``scan_en`` raised while ``scan_clk1`` and ``scan_clk2`` are both high
  corrupts chains 2 to 5.
- ``scan_en`` lowered while ``ring_clk`` runs, with the other clocks parked,
  corrupts chains 0, 1, 4, 5, 6 and 7.

Timing views
------------

Each level's Liberty model is written for SS, TT and FF, one corner a
run, from the routed layout and sign-off's own parasitics, which are also
the hand-off SPEF. The 5% OCV derates of the sign-off constraints are loaded
while it is written, and its two kinds of arc take them differently:

- Setup and hold at the inputs come from the derated paths (data late and
  capture clock early for setup, the reverse for hold). They carry the
  block's own OCV, so the chip must not derate them again: no
  ``-cell_check`` derate on the instance.
- Clock-to-output arcs hold the corner's nominal delays. The chip derates
  them as it derates any cell, 5% early and late on cell delays. Every cell
  and wire of such a path takes the same 5% in flat timing, so the scaled
  arc equals the flat path.

A chip whose constraints carry the usual global derates of 5% on cells and
nets therefore needs nothing special for the instance. The top's sign-off
times the tiles through their models in the same way.

``make check-views`` holds the models to this use. It times every port arc
of each level, ``scan_en`` included, from the abstract and Liberty alone in
a chip of one instance with the 5% cell derate, and again flat from the
netlists and sign-off's parasitics with the sign-off derates, at SS, TT and
FF. A model may read optimistic by no more than 0.1 ps, the interpolation
error of its tables, and pessimistic by no more than 2 ps. ``scan_en`` may
read up to 50 ps pessimistic, because the model keeps the clock muxes'
gating checks on it, which the constraints make false.

Release 1.1's check-views run, on a clean checkout of commit f085bc4
(``make handoff check-views``), gave:

============ ====== ===== =============== ================ ===========
Level        Corner Arcs  Most optimistic Most pessimistic ``scan_en``
============ ====== ===== =============== ================ ===========
``ppg_tile`` SS     472   +0.01 ps        0.31 ps          44.96 ps
``ppg_tile`` TT     472   +0.01 ps        0.20 ps
``ppg_tile`` FF     472   +0.00 ps        0.15 ps
``ppg_top``  SS     2284  +0.03 ps        1.22 ps          45.03 ps
``ppg_top``  TT     2284  +0.02 ps        0.84 ps
``ppg_top``  FF     2284  +0.01 ps        0.65 ps
============ ====== ===== =============== ================ ===========

The ``scan_en`` column is its worst pessimism over the three corners, which
the other columns leave out.

SRAM model
----------

Each lane's SRAM is ``fakeram_256x64`` from the kit, an abstract with a
typical-only timing view. Everything that rests on it is an estimate:

- Timing at SS and FF uses the typical view with a derate of 10%, twice the
  OCV of the standard cells.
- The SRAM clock's lead over the registers (41 to 80 ps after the clock
  tree) and the hold slack of the SRAM inputs are the flow's figures on that
  view.
- Power counts each SRAM at its view's own figure plus the specification's
  3 mW estimate, so the top's power and drop are estimates (see Hornell-PPG
  power and static drop).
- DRC and LVS take the SRAM as a black box of its LEF pins.
- Simulation uses a behavioural model. It holds no defined value in a word
  that was never loaded.

Changes for the chip in release 1.3
-----------------------------------

Release 1.3 changes the layouts and views of both grades; the pins, their
layers, shapes and places, the bumps and the outlines stay as released
(``make check-dropin`` in both grades). The records behind each item are
"Release 1.3: both tops" and "Mutants and the testbench".

- Tile routing at the pins. The tile reaches each boundary pin by a via
  inside the pin, and keeps its own metal out of the end-of-line keep-out
  of a wire that lands on the pin end-on, by the kit's rule for the pin's
  layer. A wire of the top or chip may land on any tile pin end-on.
- Tile abstract. Along the bottom pin row, as along the notch's edges, the
  abstract gives the tile's shapes as drawn in a 1.08 um band, with the
  pins' own wires taken out; elsewhere its obstructions stay merged. The
  project's keep-out check finds no obstruction corner in any boundary
  pin's keep-out of either grade.
- Top abstract. It still closes all metal but the serializers' rooms and a
  lane of one spacing around each pin, so an obstruction corner stands
  0.024 um beside each end of the top's pins, inside M4's and M5's side
  extension of 0.02425 um. A chip router that lands on a top pin end-on
  therefore marks an end-of-line keep-out fault that the flat layout does
  not have. The serializer can land on the DAC landing pins with a via from
  the layer above, inside the pin (M5 onto the M4 pins, M6 onto the M5
  pins), since the rooms leave those layers open there. The 47 pins on the
  die's west edge can only be reached end-on on M4, and their markers must
  be read against the flat layout. This is open for a later release.
- The top's hold repair. Shift-mode port budgets are repaired against the
  mean clock arrival that flat timing counts from (the registers of both
  levels), and every shift path keeps 15 ps in both grades. The top's hold
  buffers fall to 359 (1.14% of its cell area) at 1.0 GHz and to 385
  (1.23%) at 1.1 GHz, from 382 and 1,356.
- Timing models. The models of both levels leave out the group clock muxes'
  inferred clock gating checks, which the constraints make false:
  ``scan_en``'s arcs now agree with flat timing within 0.04 ps, as close as
  every other arc, where the 1.0 GHz grade's were 45 ps pessimistic.

Speed grades
------------

The block comes in two speed grades, with the same RTL and function, the
same outlines, the same pins on the same layers and places, and the same
bumps. A chip takes either grade without changing its floorplan, its
serializer wiring or its package: the drop-in check (``make GRADE=1100
check-dropin``) compares the 1.1 GHz grade's hand-off abstracts and bumps
with the 1.0 GHz grade's and found no moved, added or missing pin or bump.
Each grade's views have the same cell and library names, so a chip reads
one grade's set: ``build/handoff`` for 1.0 GHz and ``build/handoff_1100``
for 1.1 GHz. What differs:

========================== ============================ ============================
Item                       1.0 GHz                      1.1 GHz
========================== ============================ ============================
``clk`` period             1.000 ns                     0.908 ns
Samples per lane           8 GS/s                       8.81 GS/s
Symbol rate                up to 4.0 GBd                up to 4.4 GBd
``ring_clk``, scan clocks  10 ns                        10 ns
Tile ``sym_*``, ``rst_n``  0.5 ns each side             0.454 ns each side (50% of
budget                                                  the period)
Tile ``scan_in``, func and 0.5 to 0.8 ns in, 0.1 ns out 0.454 to 0.726 ns in,
capture                                                 0.091 ns out
DAC output delay,          0.4 ns, 0.6 ns               0.4 ns, 0.508 ns
settling time
Host ports                 half the ``ring_clk`` period half the ``ring_clk`` period
``clk`` insertion and      352.5 to 496.1 ps, 141.9 ps  367.6 to 532.7 ps, 143.5 ps
skew, flat, SS
``clk`` insertion and      214.4 to 304.7 ps, 100.6 ps  226.1 to 322.9 ps, 102.4 ps
skew, flat, FF
``ring_clk`` insertion and 352.2 to 413.7 ps, 72.6 ps   361.0 to 426.0 ps, 79.3 ps
skew, flat, SS
Power, functional (TT)     tile 13.59 mW, top 161.2 mW  tile 14.87 mW, top 176.7 mW
                           (est.)                       (est.)
Power, shift (TT)          tile 2.13 mW, top 46.0 mW    tile 2.14 mW, top 48.5 mW
                           (est.)                       (est.)
Drop of both levels at     functional 1.821% VDD,       functional 1.971% VDD,
1.25 x power               2.052% VSS; shift 0.837%,    2.273% VSS; shift 0.904%,
                           0.904%                       0.974%
SRAM power estimate        3 mW each                    3.3 mW each
Models against flat        +0.03 ps optimistic, 1.22 ps +0.03 ps optimistic, 1.23 ps
timing                     pessimistic, ``scan_en``     pessimistic, ``scan_en``
                           45.03 ps                     0.01 ps
========================== ============================ ============================

The 1.0 GHz figures are release 1.1's (commit f085bc4); the 1.1 GHz ones
come from release 1.2 (commit 6e28fb3): flat timing by
``make GRADE=1100 check-flat``, power and drop by the sign-off runs
``ppg_tile_1100``, ``ppg_top_1100`` and their shift twins, the models by
``make GRADE=1100 check-views``. The symbol rate is STEP times the core
clock's frequency, so the same STEP register values give 10% higher rates
in the faster grade. The DAC pin table above gives both grades' period and
settling time. ``scan_en``'s model reads 45 ps pessimistic in the 1.0 GHz
grade of release 1.1 because the model kept the clock muxes' gating checks;
in the 1.1 GHz grade a real path to ``ring_clk`` was tighter than the check
and hid it. Release 1.3's models leave those checks out (section "Changes
for the chip in release 1.3").

Sign-off status
---------------

Release 1.3 is in development and carries the reset and PRBS order mends
of the RTL. In its development build of the mended RTL (layouts from commit
ec869e6, run record "Reset and PRBS order mends") both grades' tiles gave
SIGNOFF PASS (runs ``ppg_tile`` and ``ppg_tile_1100``, 27 checks each),
and both tops SIGNOFF OPEN with 28 checks passed and only the control-logic
mutants open (runs ``ppg_top`` and ``ppg_top_1100``): the 1.1 GHz top's
routing faults below are closed, and the tops of both grades stay unsigned
on the mutants. The clean releases are still to run. What follows is the
state of release 1.2.

Release 1.1 (commit f085bc4) signs off the tile and not the top, as release
1.0 (commit 3a402dd) did. Release 1.2 (commit 6e28fb3) keeps those runs for
the 1.0 GHz grade, whose layouts and views it builds again unchanged, and
signs off the 1.1 GHz grade's tile and not its top:

==================== ============= ============================ ====================================
Run                  Level         Verdict                      Open or failed
==================== ============= ============================ ====================================
ppg_tile_1100        ``ppg_tile``  SIGNOFF PASS at its release  none
                                   run, 28 checks
ppg_top_1100         ``ppg_top``   SIGNOFF OPEN, 27 checks      mutants; routing: 16 end-of-line
                                   passed                       keep-out faults against the tile's
                                                                abstract at ``scan_out[6]``
ppg_top_1100_release ``ppg_top``   SIGNOFF FAIL at its release  mutants; routing, as above
                                   run, 28 checks passed
ppg_tile_1100_shift  ``ppg_tile``  power and ir pass            partial run, shift workload only
ppg_top_1100_shift   ``ppg_top``   power and ir pass            partial run, shift workload only
==================== ============= ============================ ====================================

The routing faults lie where the top's wire lands on each tile's
``scan_out[6]`` pin: the tile's abstract shows the pin net's own wire,
leaving the pin inward, as an obstruction, and sign-off's end-of-line
keep-out past the wire's end reaches it. In the layout that metal belongs
to the pin's net. A chip that routes to this pin with the grade's abstract
will meet the same report until the abstract is mended.

The tables below are release 1.1's, for the 1.0 GHz grade:

=============== ============= ============================ ====================================
Run             Level         Verdict                      Open or failed
=============== ============= ============================ ====================================
ppg_tile        ``ppg_tile``  SIGNOFF PASS at its release  none
                              run, 28 checks
ppg_top         ``ppg_top``   SIGNOFF OPEN, 28 checks      mutants
                              passed
ppg_top_release ``ppg_top``   SIGNOFF FAIL at its release  mutants
                              run, 29 checks passed
ppg_tile_shift  ``ppg_tile``  power and ir pass            partial run, shift workload only
ppg_top_shift   ``ppg_top``   power and ir pass            partial run, shift workload only
=============== ============= ============================ ====================================

The one item open at the top is the control-logic mutants: 13 of 20 caught,
65% against the 70% limit. Each of the seven survivors has a directed check
in the testbench, and none changes a DAC sample or marker in any bench run
(run record "Mutants and the testbench").

What the runs leave out:

- The kit has no LVS deck. Sign-off traces the metal to the cells' pins and
  extracts no device, and it checks the tiles only at their pins, leaving
  their inside to the tile's own sign-off.
- The DRC deck of run ``ppg_top`` ran on 213 of the die's 1,064 windows.
- Only static drop is analysed.
