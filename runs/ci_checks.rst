CI checks and what they were seen to fail on
============================================

``make ci`` runs its steps in order and stops at the first that fails. Its
last line is ``N passed, M failed``. This record keeps, for every step, the
bad input that was used to see it fail and the line that it printed, and the
times of a run on a fresh clone.

Steps
-----

================= ==================================================================
Step              What it runs
================= ==================================================================
ci-signoff        sign-off ``--only lock,design,bench,coverage,mutants`` of the tile
                  and of the top, side by side
ci-flow           the tile through placement from a clean build, held to its
                  constraints in every mode
ci-equiv          the placed, scan-stitched tile netlist against the RTL, scan held
                  off and scan outputs removed on both sides
ci-early          sign-off ``--early`` on the tile's placed DEF and on the top's
                  synthesized netlist (the tile a black box), side by side
ci-floorplan      ``scripts/check_floorplan.py`` on the tile's placed DEF
check-selftest    the floorplan check on the inputs in ``tests/cases/floorplan``
================= ==================================================================

The tile's routing and views, the top's flow to GDS with its bump and DAC
port checks, and the top's floorplan check left CI in this pass and run in
``make signoff``. The top is placed against the routed tile's abstract and
timing models, so keeping it in CI would keep the tile's routing there too.
Every step that the requirements name for CI stays: the function checks
with mutants and coverage, the tile's flow through global placement held to
its constraints, equivalence of that flow's last netlist, ``--early`` on
both levels, and the floorplan and scan check of the placed tile.

The sign-off checks are the words of ``CI_SIGNOFF_CHECKS`` in the Makefile.
A sign-off verdict of FAIL or ERROR, or no verdict, fails the step; PARTIAL
is what these runs give when all they ran passed, and OPEN when what failed
is on the pending list.

Seen to fail
------------

Each bad input was made in a scratch copy of the project, except where the
failure is the project's own state, which is said.

================= ============================================== ==========================================================
Step              Bad input                                      Line printed
================= ============================================== ==========================================================
ci-signoff-tile   a fresh clone at f5490eb, before the ring      ``fail files: 3 named files do not exist:
                  master and the crossings were committed        rtl/ppg_cdc_hold.v, rtl/ppg_cdc_snapshot.v,
                  (the project's own state then)                 rtl/ppg_ring_port.v``
ci-flow           the DAC output delays taken out of the         ``CHECK FAIL ppg_tile place func: check_setup in func
                  tile's constraints (unconstrained endpoints)   mode``, its report listing the 66 DAC outputs
ci-flow           ``set_false_path -to [get_pins                 ``CHECK FAIL: a constraint matches nothing in func
                  u_no_such_unit/data_q_reg/D]`` added           mode``, after the timer's warning that the pin is not
                                                                 found
ci-flow           an SRAM macro placed half outside the          ``CHECK FAIL ppg_tile place func: macro u_planted_ram
                  tile's die after placement                     lies outside the die``
ci-flow           one cell's VDD pin disconnected after          ``CHECK FAIL ppg_tile place func: 1 unconnected supply
                  placement                                      pins`` (``unconnected supply _0995_/VDD``)
ci-equiv          one NAND2 of the netlist's copy turned into    ``equivalence: exit 1, only 0 passes`` (a difference
                  an AND2 (``u_jitter/u_random/_1071_``)         was found)
ci-equiv          the first job, without the synthesis stages    exit 2 (no answer) after 9 minutes
                  as hints
check-bumps       one feed point of the committed bump file      ``CHECK FAIL: signoff/ppg_top.bumps.toml differs from
                  moved by 0.01 um                               the floorplan's bumps; run make top-bumps``
check-dac-ports   the DAC case's top DEF with a buffer between   ``FAIL top net dac3_marker[0] joins [('PIN',
                  ``u_lane3`` and its port                       'dac3_marker[0]'), ('spare0', 'Y')], not only its port
                  (``make check-cases-dac-ports``)               and u_lane3``
check-dac-ports   the DAC case's tile DEF with a port driven by  ``FAIL tile port dac_marker[0] is driven by
                  a NAND2                                        [(('logic0', 'Y'), 'NAND2xp5_ASAP7_75t_R')], not by one
                                                                 buffer``
check-dac-ports   the DAC case's landing pin of ``dac2_data[0]`` ``FAIL top port dac2_data[0] at (29960, 15000, 30080,
                  moved 0.096 um along its track                 15024) on M4, its landing place is (29864, 15000,
                                                                 29984, 15024)``
check-dac-ports   the DAC case's M4 obstruction of lane 1 over   ``FAIL u_lane1: an M4 obstruction (12000, 14000, 17000,
                  the whole notch                                18000) covers the landing band (15920, 14000, 17000,
                                                                 18000)``
check-dac-ports   the DAC case's ``dac5_data[0]`` without its    ``FAIL top net dac5_data[0] has no routed wire``
                  wire
ci-early-tile     the tile's constraints as they stood           ``fail output_delay/func: scan_out[0], scan_out[1],
                  (the project's own state then)                 scan_out[2] and 5 more: [0, 0] ns as written at SS
                                                                 (max above 0)``, the same in capture
ci-early-top      the top before the tile had TT and FF          ``error run: corner TT: there is no file
                  timing models (the project's own state then,   build/ppg_tile/ppg_tile_TT.lib``
                  when the step read the placed top)
ci-floorplan      the tile's DEF with one register moved to      ``FAIL notch: instance
                  (100, 50) um                                   u_timing/u_step_delay/line\[29\]$_DFF_P_ at (100.000,
                                                                 50.000) to (101.350, 50.270) um``
ci-floorplan      the tile's DEF with ``sym_valid`` on the top   ``FAIL pins: sym_valid at (60.672, 66.336) to (60.696,
                  edge                                           66.420) um is not on the middle half of the bottom
                                                                 edge``
ci-floorplan      the tile's DEF with the last 58 registers of   ``FAIL chains: spread 18.0% over 5%: chain 0 has 638,
                  chain 1 stitched onto chain 0 (10% longer)     chain 1 has 523``
ci-floorplan      the top's DEF with ``u_lane1`` in R0           ``FAIL tiles: u_lane1 at (145.824, 143.136) to
                                                                 (278.664, 209.556) um is R0, planned MY``
ci-floorplan      the top's DEF with lanes 3 and 7 moved 3 um    ``FAIL channels: 13.82 um between u_lane2 and u_lane3
                  east                                           in the north row, over 12 um``
ci-floorplan      the top's DEF with ``u_sram2/u_ram`` moved     ``FAIL srams: u_sram2/u_ram at (364.548, 158.976) to
                  60 um north                                    (381.268, 200.976) um is outside its column's part of
                                                                 the spine``
ci-floorplan      the flow as it stood, whose scripts set no     ``FAIL routing layers: no set_routing_layers in
                  routing layers (the project's own state then)  flow/tile or its common scripts, so the layers are not
                                                                 held``, the same for flow/top
================= ============================================== ==========================================================

The test inputs of ``make check-selftest`` are a small placed tile and top
that meet every target (``tile.def``, ``top.def``, written by
``generate.py``) and one patch for each planted fault. The check passes on
both and fails on each patch with the line that the patch's first line names:
a cell in the notch, a pin on the top edge, an M6 strap across the notch, a
register of chain 2 on the phase of chain 0, chain 0 one register (10%)
longer, a DEF statement that is not understood, signal routing up to M7 in
the tile, a planned utilization of 70%, ``u_lane1`` in R0, a channel of
12.8 um, an SRAM in the north row of tiles, and a missing DEF.

An equivalence run that cannot decide ends as exit 2 after its budget of
300 s and fails the step, as any exit but 0 does. The planted NAND2 fault ran
8 minutes to its answer before the budget was set.

Times on a fresh clone
----------------------

``git clone /work/main /tmp/ci_200`` at 200c6be (release 1.1's records),
then ``.ci/run`` with an empty ``HOME``, ``CI=true`` and only ``PATH`` from
the environment, with no other run on the machine.

================= ======= ======
Step              Result  Time
================= ======= ======
ci-signoff        pass    1,031 s
ci-flow           pass       33 s
ci-equiv          pass       17 s
ci-early          pass      232 s
ci-floorplan      pass        3 s
check-selftest    pass        6 s
================= ======= ======

``6 passed, 0 failed`` in 1,322 s (dd6e6c7: 1,226 s beside a whole
sign-off; e423d6c: 1,271 s alone). The aim of 20 minutes is missed by
122 s. The sign-off step is most of it: in it the tile's run ended at
724 s and the top's at 1,028 s, on its mutants, which give SIGNOFF OPEN on
the control draw. ci-early took 232 s here against 138 s at dd6e6c7, the
tile's early run 230 s of it; the cause was not looked into. The two levels
already run side by side on 7 threads each, and the steps run in order, so
that the first failure stops CI. Running the later steps beside the top's
sign-off step would fit the aim by this run's times; it was built at
e002a9a (below).

At e9bc274 (the speed grade's scripts and checks, ci-floorplan with
``make check-grades``), ``git clone /work/main`` and ``.ci/run`` with an
empty ``HOME``, only ``PATH``, ``PDK_ROOT`` and ``PYTHON_EXE`` from the
environment and no ``CI`` variable, beside the grade tile's whole sign-off
with ``--record`` (7 threads):

================= ======= ======
Step              Result  Time
================= ======= ======
ci-signoff        pass    1,127 s
ci-flow           pass       28 s
ci-equiv          pass       14 s
ci-early          pass      224 s
ci-floorplan      pass        3 s
check-selftest    pass        5 s
================= ======= ======

``6 passed, 0 failed`` in 1,401 s, 201 s over the aim. check-grades
printed that each grade design file differs from the 1.0 GHz grade's in
the first clock's period alone (0.908 ns).

At 2ad5b48 (release 1.3's checks, no ``patience`` in either top's
configuration: trial runs showed that it does not lengthen the mutant
proofs, record "Mutants and the testbench"), the sign-off step runs beside
the others, which follow one another (commit e002a9a). ``git clone
/work/main`` and ``.ci/run`` with an empty ``HOME`` and the rest of the
environment as it was, beside a whole sign-off of the tile with
``--record`` and its shift run (7 threads each):

================= ======= ======
Step              Result  Time
================= ======= ======
ci-signoff        pass    1,199 s
ci-flow           pass       43 s
ci-equiv          pass       42 s
ci-early          pass      327 s
ci-floorplan      pass        3 s
check-selftest    pass        9 s
================= ======= ======

``6 passed, 0 failed`` in 1,199 s, inside the aim of 20 minutes: CI now
takes as long as its sign-off step, since the other five (424 s together)
run beside it. An earlier clone of 4b86054 given this order's Makefile, beside
a whole sign-off, took 1,188 s for the sign-off step and 343 s for the rest
(``make ci``, no fresh ``HOME``). With the sign-off command replaced by ``false`` the
sign-off step fails and CI fails with it (``1 passed, 1 failed``).

Not yet passing
---------------

- The illegal-macro check of ci-flow can only bite at the top: the tile has no
  macro, so on the tile it was seen to fail on a planted SRAM alone.
- Sign-off finds no locked limits beside a fresh clone, so its lock check is
  N/A in CI and is judged only in the team's own checkout.
