Sign-off report excerpts
========================

The check lines and verdicts of the sign-off runs of release 1.0, made by
``make signoff RELEASE=1`` on a clean checkout of commit 3a402dd, as the
sign-off command printed them, with its notes left out and long lines cut at
160 characters. Earlier runs are in the run table.

Tile, release run ``ppg_tile`` (SIGNOFF PASS)
---------------------------------------------

::

    signoff 1.6d: ppg_tile (block, asap7); logs in build/signoff/ppg_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  grid         7 of 7 items passed, 416 s
    PASS  equiv        5 of 5 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 516 s
    PASS  electrical   19 of 19 items passed, 517 s
    PASS  slack        45 of 45 items passed, 518 s
    PASS  corners      14 of 14 items passed, 518 s
    PASS  crossings    7 of 7 items passed, 824 s
    PASS  routing      6 of 6 items passed, 958 s
    PASS  rtl          6 of 6 items passed, 1244 s
    PASS  coverage     3 of 3 items passed, 1322 s
    PASS  constrained  26 of 26 items passed, 1374 s
    PASS  clocks       30 of 30 items passed, 1374 s
    PASS  exceptions   3 of 3 items passed, 1374 s
    PASS  sdc          34 of 34 items passed, 1374 s
    PASS  bench        20 of 20 items passed, 1466 s
    PASS  power        4 of 4 items passed, 1753 s
    PASS  drc          3 of 3 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 1812 s
    PASS  mutants      2 of 2 items passed, 2116 s
    PASS  gatesim      24 of 24 items passed, 2125 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ppg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, run ``ppg_top`` (SIGNOFF OPEN)
-----------------------------------

::

    signoff 1.6d: ppg_top (block, asap7); logs in build/signoff/ppg_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        54 of 54 items passed, 254 s
    PASS  placement    4 of 4 items passed, 255 s
    PASS  corners      14 of 14 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  crossings    9 of 9 items passed, 263 s
    PASS  grid         7 of 7 items passed, 287 s
    PASS  rtl          6 of 6 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 483 s
    PASS  clocks       30 of 30 items passed, 702 s
    PASS  exceptions   3 of 3 items passed, 702 s
    PASS  constrained  26 of 26 items passed, 702 s
    PASS  sdc          34 of 34 items passed, 703 s
    PASS  macros       11 of 11 items passed, 1295 s
    PASS  routing      6 of 6 items passed, 1334 s
    PASS  power        4 of 4 items passed, 1392 s
    PASS  bench        20 of 20 items passed, 1409 s
    PASS  ir           2 of 2 items passed, 1623 s
    PASS  coverage     3 of 3 items passed, 1720 s
    PASS  gatesim      24 of 24 items passed, 2010 s
    OPEN  mutants      1 of 2 items passed, 3192 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/ppg_top/mutants/mutants.csv [open: 13 of 20 caught (65
    PASS  drc          3 of 3 items passed, 3564 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Top, release run ``ppg_top_release`` (SIGNOFF FAIL)
---------------------------------------------------

::

    signoff 1.6d: ppg_top (block, asap7); logs in build/signoff/ppg_top_release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 342 s
    PASS  slack        54 of 54 items passed, 344 s
    PASS  corners      14 of 14 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 501 s
    PASS  placement    4 of 4 items passed, 838 s
    PASS  crossings    9 of 9 items passed, 875 s
    PASS  macros       11 of 11 items passed, 925 s
    PASS  rtl          6 of 6 items passed, 1018 s
    PASS  bench        20 of 20 items passed, 1030 s
    PASS  coverage     3 of 3 items passed, 1465 s
    PASS  clocks       30 of 30 items passed, 1620 s
    PASS  constrained  26 of 26 items passed, 1620 s
    PASS  exceptions   3 of 3 items passed, 1621 s
    PASS  sdc          34 of 34 items passed, 1621 s
    PASS  routing      6 of 6 items passed, 1851 s
    PASS  power        4 of 4 items passed, 1856 s
    PASS  gatesim      24 of 24 items passed, 1913 s
    PASS  ir           2 of 2 items passed, 2096 s
    FAIL  mutants      1 of 2 items passed, 3185 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/ppg_top_release/mutants/mutants.csv [open: 13 of 20 ca
    PASS  drc          3 of 3 items passed, 3585 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ppg_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Tile, shift workload, run ``ppg_tile_shift``
--------------------------------------------

::

    signoff 1.6d: ppg_tile_shift (block, asap7); logs in build/signoff/ppg_tile_shift
    PASS  power        8 of 8 items passed, 920 s
    PASS  ir           2 of 2 items passed, 987 s
    SIGNOFF PARTIAL ppg_tile_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, fro

Top, shift workload, run ``ppg_top_shift``
------------------------------------------

::

    signoff 1.6d: ppg_top_shift (block, asap7); logs in build/signoff/ppg_top_shift
    PASS  power        8 of 8 items passed, 436 s
    PASS  ir           2 of 2 items passed, 777 s
    SIGNOFF PARTIAL ppg_top_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, froz

Summary of make signoff RELEASE=1
---------------------------------

::

    signoff-tile       pass   2281 s
    signoff-tile-shift pass    993 s
    signoff-top        FAIL   3830 s
    signoff-top-shift  pass    784 s
    signoff-checks     pass    221 s
    signoff-top-release FAIL   3595 s
    4 passed, 2 failed

The run took 11,705 s (195 min 5 s). The top's two steps fail because its
verdicts are OPEN and, at the release run, FAIL, both on the control-logic
mutants alone, which the pending list carries.
