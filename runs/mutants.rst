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

The top's control draw stays one short. Each of its seven survivors was read
against the RTL; none changes anything that the ports can show, and the
check's own proof ran out of time on each, so they stay survivors:

- 15, the shift clock of lane 0's ring clock mux stuck at 0: the ring
  registers hold nothing defined after a shift until a reset, and the same
  bench runs on netlists, where they hold scanned data. Only the scan shift
  simulation of the netlist can see it.
- 96, 105, 106, the start condition of the random, sine and bounded sources:
  that branch acts only while the source is off or the lane idle, where the
  source is masked to zero, and every way back restarts the source.
- 109, the PRBS's advance stuck at 1: the store takes the symbols in the cycle
  after each grant, and they differ only in later cycles.
- 100, sequencer 2's credit seen stuck at 1 for its read address: a read is
  needed only at positions 25 to 28 of a word, where both candidate addresses
  name the same word.
- 98, sequencer 2's stop stuck at 0: the extra group is the one the tile was
  due, taken before the tile goes idle or ignored after, and the samples after
  a stop are zero either way.
- 90, the top node's snapshot acknowledge stuck at 1 in a ring reset: it
  delays one status update by a round trip, which no read after the reload can
  see.

The row ``ppg_top:mutants:control`` in ``signoff/pending`` carries this. The
bench's simulation time went from 8.7 s to 11.9 s for the eleven runs.
