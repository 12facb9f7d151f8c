Reset and PRBS order mends
==========================

Four faults of the RTL against the specification were mended after release
1.3's development build: three at commit 1ea47bf and the fourth, which the
first mends exposed, at commit ec869e6. The mends change ``rtl/`` itself, so
both grades were laid out again from synthesis in a new run rather than by
an ECO on the frozen database, and each level was signed off again. No ECO
or metal-change script was in the tree before, so none is left behind.
Figures name their run; sign-off runs are named by their output folder under
``build/signoff``.

The faults
----------

PRBS order changed mid-stream. The tile passed the live core copy of the
PRBS order to the generator, whose step function, mask and output bits
follow the order at every advance, while only the seed was tied to the
restart. A SOURCE write with another order under a playing PRBS stream, or
the reload after a ring reset alone (order field 0), moved the stream to
other taps about 25 cycles after the core copy updated. The generator now
latches the order at restart with the seed (``ppg_prbs.v``).

Start lost in the first cycle after ``rst_n``. The tile registers ``rst_n``
once and resets its units from that copy. The symbol port's input register
was cleared by it, which covers the edge that samples the first cycle with
``rst_n`` high, so a start command in that cycle was dropped. The input
register has no reset now, and the command decode is gated by the
registered copy, which carries the port cycle's own ``rst_n``
(``ppg_window.v``).

Load answered done but not written. The ring side learns of a core reset
through the two-stage synchronizer of the core's loaded flag, up to three
``ring_clk`` cycles late, and answers core accesses in that time. The core
then consumed the request toggle without a load, or dropped a load it had
taken when the reset cleared the pending load. The core's edge register now
holds through a core reset alone and performs the request once the reset
ends (``ppg_cdc_hold.v``, with the ring reset's release synchronized into
``clk``), and the top's pending load is kept through it and written when the
lanes leave reset (``ppg_top_regs.v``). Both resets together still drop
both, as at power-up.

Start played on the tiles' reset values. With the third mend, a start
answered done in that window is performed a few cycles after the release.
Each tile's node asks for its reload only once its ring side has seen its
loaded flag fall, so after a reset shorter than about 40 cycles the reload
came 15 to 25 cycles after the start, which had begun on the core copies'
reset values (STEP 4.0) and then had STEP and LEVELS changed under it. The
core copies now keep their values through ``rst_n`` alone and take their
reset values only while both resets are asserted, so the kept start plays
the held configuration and the reload writes the same values again
(``ppg_cdc_hold.v``).

Tests
-----

Each fault has a test in the bench, run on the RTL before and after its
mend in both grades (simulator, RTL):

===================== ================================================ ============== ===========
Test                  Failure before the mend                          Before         After
===================== ================================================ ============== ===========
``prbs_order``        SOURCE written with order PRBS7 while PRBS31     69dd4be: fail  pass
                      played changed the stream at sample cycle 352
``start_after_reset`` a start in the first cycle with the tile's       69dd4be: fail  pass
                      rst_n high was ignored (no sym_credit in 150
                      cycles)
``load_at_reset``     load answered done with rst_n falling 28.37 ns   69dd4be: fail  pass
                      before byte 5 at the top's node: 0 SRAM writes
``start_at_reset``    the stream differs from its configuration at     1ea47bf: fail  pass
                      sample cycle 0 (before 1ea47bf the lane never
                      played)
===================== ================================================ ============== ===========

``load_at_reset`` sweeps the fall of ``rst_n`` from 38 ns before to 2 ns
after byte 5 of a LOAD_COMMAND reaches the top's node, in 41 trials held 12
to 40 cycles, and accepts only a refusal with no SRAM write or a done with
the word written once and played. On the mended RTL loads were done up to
32.37 ns before byte 5 and refused from 33.37 ns (35 done, 6 refused; 32.25
and 33.05 ns at 1.1 GHz). ``start_at_reset`` makes ten trials with the fall
3 to 33 ns before byte 5 of a start, held 1 to 39 cycles, and compares every
sample cycle from the first trigger marker with the configured stream. The
12 earlier tests pass on the mended RTL.

Layout
------

Both grades were built from synthesis to GDS from commit ec869e6's RTL and
flow, with no change to the flow, the constraints' values or the limits.
Sign-off names the new synchronizer's source register among the crossings
(commit 1ea47bf). The layout and the project's checks took 5 minutes a
grade on this machine's cores.

.. image:: ppg_tile_route.png
   :width: 480

The routed tile of the 1.0 GHz grade, fill and supplies hidden (layout from
commit ec869e6). ``mends_ppg_tile_1100_route.png`` and
``mends_ppg_top_1100_route.png`` show the 1.1 GHz grade's tile and top, and
the README the 1.0 GHz grade's top.

================================ ======================= ======================= ======================= =======================
Figure                           1.0 GHz, before         1.0 GHz, mended         1.1 GHz, before         1.1 GHz, mended
================================ ======================= ======================= ======================= =======================
Tile setup, hold (flow, final)   not recorded            +40.1 ps, +10.4 ps      not recorded            +34.5 ps, +11.4 ps
Tile setup, hold (sign-off)      +26.3 ps, +12.0 ps      +47.8 ps, +10.2 ps      +18.5 ps, +12.2 ps      +35.0 ps, +10.7 ps
Top setup, hold (sign-off)       +99.5 ps, +14.0 ps      +85.8 ps, +12.9 ps      +54.0 ps, +14.2 ps      +67.1 ps, +13.5 ps
Flat setup, hold, every mode     +22.3 ps, +12.2 ps      +40.1 ps, +10.4 ps      +14.5 ps, +12.5 ps      +34.9 ps, +11.5 ps
Tile cells, SLVT share           not recorded, 4.4%      23,124, 4.0%            not recorded, 4.6%      23,352, 4.3%
Top's own cells, SLVT share      not recorded, 7.4%      18,911, 6.0%            not recorded, 7.6%      18,563, 7.2%
Hold buffers, tile / top         0.33% / 1.14%           0.42% / 1.85%           0.64% / 1.23%           0.58% / 0.95%
================================ ======================= ======================= ======================= =======================

"Before" is release 1.3's development build (layouts from commit 2ad5b48,
runs ``ppg_tile``, ``ppg_tile_1100``, ``ppg_top``, ``ppg_top_1100`` of that
build, and its project checks). The mended sign-off figures in this table
come from the partial runs ``quick_ppg_tile``, ``quick_ppg_tile_1100``,
``quick_ppg_top`` and ``quick_ppg_top_1100`` (``--only
slack,electrical,routing``, every check passed), the rest from ``make checks
CHECK_STAGE=final`` in each grade.

Sign-off
--------

Each level was signed off with ``--record``, one whole run at a time, and
the shift workload at each level with ``--only power,ir``.

Two first runs were stopped at a failed check. The tile's (commit bae877f)
failed its design check: sign-off allows a bench twelve runs and no
reference inside the design, and the new tests had made 16 runs and forced
the tile's symbol port through ``dut.u_lane0``. The three tests at the top's
ports now run after the test of their kind in an existing run, and the
start in the first cycle after ``rst_n`` is driven at the ports of a bench
of the tile alone, which the tile's configurations run as an extra bench
for coverage and mutants (commit f11e675). The top's first run failed its
crossings check (6 of 9 items): the chains are stitched by location, and
the new layout ends the top's segments on ``ring_out_frame`` (1.0 GHz) and
``ring_out_valid`` (1.1 GHz) of the top's node, which the scan path's
crossing entry did not name, while its ``host_in_ready`` matched nothing.
The entry names the ring master's and the node's output registers by
pattern now (commit 184a924), and ``--only crossings`` passed on both tops.

::

    SIGNOFF PASS ppg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 1732 s
        all pass 93.333 % (at least 85), 28 of 30 caught
        control pass 80 % (at least 70), 16 of 20 caught
    SIGNOFF PASS ppg_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ppg_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 2447 s
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF OPEN ppg_top_1100 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

================================ ======================= =======================
Figure                           1.0 GHz                 1.1 GHz
================================ ======================= =======================
Tile verdict                     SIGNOFF PASS (1,735 s)  SIGNOFF PASS (1,770 s)
Tile setup, hold                 +47.8 ps, +10.2 ps      +35.0 ps, +10.7 ps
Tile power, drop VDD / VSS       13.53 mW, 0.192% /      15.05 mW, 0.192% /
                                 0.157%                  0.190%
Tile coverage, lines / branches  99.5% / 99.2%           99.5% / 99.2%
Tile mutants, all / control      28 of 30, 16 of 20      28 of 30, 16 of 20
Top verdict                      SIGNOFF OPEN (2,451 s)  SIGNOFF OPEN (2,358 s)
Top setup, hold                  +85.8 ps, +12.9 ps      +67.1 ps, +13.5 ps
Top power, drop VDD / VSS        160.7 mW, 1.278% /      178.0 mW, 1.404% /
                                 1.473% (est.)           1.620% (est.)
Top mutants, all / control       29 of 30, 13 of 20      29 of 30, 13 of 20
Both levels' drop at 1.25 x      2.038%                  2.263%
power, worst rail
================================ ======================= =======================

Both tops are open only on their control draws, which stay 13 of 20 with
the seven survivors of every top run since release 1.2 (record "Mutants and
the testbench"), so their pending rows, tried again here, stand. The new
tests catch none of the seven, which lie in the sequencers, the jitter
sources, the PRBS generator and the snapshot's acknowledge, away from the
mended logic. The tiles' coverage leaves the same four lines: two of the crossing's
state machine (a reload that finds the core reset again before its fresh
snapshots) and the two that set STATUS.overrun, since the top's sequencers
send no group off its credit.

Not checked
-----------

- The RTL simulations that the figures of the specification rest on ran at
  one ratio of the clocks (clk 1.0 ns, ring_clk 10 ns) over a few phases. A
  synchronizer that resolves one edge late can lengthen the answered-done
  window by one ``ring_clk`` cycle and the start latency by one ``clk``
  cycle; this follows from the design and was not simulated.
- ``load_at_reset`` covers one lane, two words and one phase of the clocks;
  ``start_at_reset`` ten fixed trials; ``prbs_order`` the orders PRBS31 and
  PRBS7 only; the tile's port bench pattern mode at its reset configuration.
- The clean release of each grade is still to run.
