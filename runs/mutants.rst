Mutants and the testbench
=========================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. The first draws left survivors where the bench drove a feature on
some lanes only, so the runs now rotate the per-lane settings: every PRBS
order, full-scale levels on every sample position, a stop that LANE_ENABLE
excludes and one that it includes on every lane, a spread depth that moves the
window's forward edge on lane 5 (commit 2952aee).

===== ============ =================== ===================
Level Draw         Before (yosys_fix)  After (v3_top, v3_tile)
===== ============ =================== ===================
top   all          25 of 30            29 of 30 (at least 26)
top   control      13 of 20            13 of 20 (at least 14)
tile  all          27 of 30            27 of 30
tile  control      16 of 20            16 of 20
===== ============ =================== ===================

The top's control draw stays one short. The first reading of its seven
survivors found no port that shows them. We then wrote a directed check for
each (commit a6033c9):

- A new run, ``enables``, switches the sinusoidal, random and bounded sources
  of every lane on, then one of them off and on again while the lane plays,
  and restarts the lanes with the sources on (BUJ off on lane 2, SJ on lane
  5, RJ on lane 7, the mutants' lanes).
- ``loops`` now ends with every lane below 4 GBd at a length that is no
  multiple of four (245 to 254), so groups straddle words between credits;
  lane 2 runs at 1 GBd with length 247.
- ``ring_reset`` reads the top's STATUS in the first round trip after each
  ring reset.
- Every stop that reads status also requires STATUS.overrun to be clear.

All twelve runs pass on the RTL (run mut_bench, 11.6 s of simulation, 0.6 s
of it in ``enables``). The new checks catch source and sequencer faults that
only ``jitter`` and ``latency`` caught before, but none of the seven. We
then ran each survivor beside the unmutated top on the same stimulus through
all twelve runs and compared every port on every cycle (a scratch bench
around sign-off's mutated netlist, not kept in the project). No DAC sample
or marker differs, for these reasons:

- 96, 105, 106 (start condition of the random, sine and bounded sources):
  the branch acts only in cycles in which the source does not advance, that
  is while it is off or the lane is idle. Its state is next used at a start
  or a switch-on, and both load the initial state first.
- 109 (PRBS advance stuck at 1): the store takes the generator's symbols
  only in the cycle after an advance, and there both hold the same group.
- 100 (sequencer 2's credit seen stuck at 1 for its read address): a read
  is needed only for a group that starts at position 29, 30, 31 or 0 of a
  word, where the words of positions p+3 and p+7 are the same word.
- 98 (sequencer 2's stop stuck at 0 in its issue stage): the extra group
  reaches the tile's input register one cycle after the tile has left
  running, so it is neither stored nor counted as overrun.
- 90 (the top's snapshot acknowledge stuck at 1 in a ring reset): the
  status round trip shifts, and ``host_in_ready`` rises one ring cycle
  earlier after the reset. The top is ready only after its reload and two
  fresh snapshots either way, and the specification gives that rise no fixed
  cycle, since the two clocks are asynchronous. This is the one port
  difference, and a check of it would test the implementation, not the
  specification.

===== ============ =================== ===================
Level Draw         v3_top, v3_tile     mut_top, mut_tile
===== ============ =================== ===================
top   all          29 of 30            29 of 30 (at least 26)
top   control      13 of 20            13 of 20 (at least 14)
tile  all          27 of 30            27 of 30
tile  control      16 of 20            16 of 20
===== ============ =================== ===================

The row ``ppg_top:mutants:control`` in ``signoff/pending`` carries this,
with the run that shows it.

What sign-off's proofs gave
---------------------------

Sign-off replaces a mutant that a proof shows to change no output, and the
run printed "0 others proved equivalent" for the control draw. We read its
mutant folder of run mut_top (``mutants/mutants.csv`` and the logs under
``mutants/proofs``); the folder of run ppg_top holds the same verdicts and
logs. Each survivor went through two proofs:

- A proof over the whole design (``proofN.log``, ABC's ``dprove`` under a
  CPU limit of 20 s). Its log is empty for every mutant of the run, caught
  or not, so the limit ended each one before it printed anything. It
  decided none of them.
- A proof over a miter that the run writes for the survivor alone
  (``spreadN.log``, ABC's ``pdr`` under a CPU limit of 36 s).

====== ======= =============================================================
Mutant Draw    Second proof (``spreadN.log``)
====== ======= =============================================================
90     control disproved: an output of the miter differs in frame 24 from
               a start of zeros (1.1 s). This agrees with the simulated
               difference, ``host_in_ready`` rising one ring cycle earlier.
96     control undecided: empty log, ended by the limit before printing
98     control undecided: empty log, ended by the limit before printing
100    control undecided: empty log, ended by the limit before printing
105    control undecided: empty log, ended by the limit before printing
106    control undecided: empty log, ended by the limit before printing
109    control undecided: ``pdr`` had reached frame 26 at 23 s when the limit
               ended it
15     all     disproved in frame 0 (the shift clock's select in one group
               clock mux; the all draw passes with 29 of 30)
====== ======= =============================================================

So no survivor of the control draw was proved equivalent. One is disproved,
by a difference that the specification leaves free, and six stay undecided
within sign-off's limits. These figures are the ones the pending row cites.

Patience trials (release 1.3)
-----------------------------

Sign-off multiplies every tool's time-out by a top-level ``patience``, which
neither top's configuration set. The mutant check needs only the sources,
so it was run alone (``signoff run ... --only mutants``) on the 1.0 GHz
top's configuration at three trial patiences, each from a configuration
that sets it at its top level, at commit 5f5f305 with the RTL and bench of
release 1.2:

=============== ======== ======= ============================= ============
Run             Patience Seconds Proof CPU limits (``.cmd``)   Control draw
=============== ======== ======= ============================= ============
ppg_top_p4      4        784     20 s whole design, 36 s miter 13 of 20
ppg_top_p12     12       789     20 s whole design, 36 s miter 13 of 20
ppg_top_full_p3 3        618     20 s whole design, 36 s miter 13 of 20
=============== ======== ======= ============================= ============

At every patience each proof ran under the same ``prlimit --cpu`` as
without it (read from ``mutants/proofs/proofN.log.cmd`` and
``spreadN.log.cmd``), and each survivor ended as in the table above: 90
disproved in frame 24 of its miter (1.0 to 1.4 s); 96, 98, 100, 105 and 106
with empty logs from both proofs, ended by the limits; 109's ``pdr`` at
frame 26 after 22 to 23 s. The survivors and the draws are those of release
1.2 (the RTL and bench are unchanged), so no new survivor needs a test. No
proof time was measured from which to choose a patience, and a larger one
would only lengthen the other checks' time-outs, so neither top sets it.
That patience does not reach these proofs is the sign-off command's, and the
pending rows of both tops' control draws say so (``tool:``), with the
directed checks of the bench (runs ``enables``, ``loops`` and
``ring_reset`` above) as the project's own stand-in.

The rows were tried again on the layouts of the mended RTL (record "Reset
and PRBS order mends"), whose bench adds the tests ``prbs_order``,
``start_at_reset`` and ``load_at_reset`` to its runs: the whole runs
``ppg_top`` and ``ppg_top_1100`` of that build drew the same 20 control
mutants and left the same seven survivors (13 of 20), with 29 of 30 of all
mutants caught in both grades. The tiles caught 16 of 20 and 28 of 30 in
both grades.

The 1.0 GHz top's mutant check was run once more alone (``signoff run
signoff/ppg_top.toml --only mutants``, run ``retry_top_mutants``, 808 s) at
commit 6f20eaa, whose RTL and bench are those of that build, with the same
sign-off command (1.6d): the same 20 control mutants, 13 of 20 caught, and
the same seven survivors, 90 to 109, with 15 left in the all draw.
