Sign-off report excerpts
========================

The check lines and verdicts of the sign-off runs of release 1.1, made by
``make signoff RELEASE=1`` on a clean checkout of commit f085bc4, as the
sign-off command printed them, with its notes left out and long lines cut at
160 characters. Release 1.0's (commit 3a402dd) are in this record as commit
4096366 left it, and earlier runs are in the run table. Release 1.2's runs
of the 1.1 GHz grade follow release 1.1's; the 1.0 GHz grade's runs of
release 1.1 stand for release 1.2.

Tile, release run ``ppg_tile`` (SIGNOFF PASS)
---------------------------------------------

::

    signoff 1.6d: ppg_tile (block, asap7); logs in build/signoff/ppg_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  equiv        5 of 5 items passed, 214 s
    PASS  crossings    7 of 7 items passed, 250 s
    PASS  routing      6 of 6 items passed, 314 s
    PASS  electrical   19 of 19 items passed, 719 s
    PASS  parasitics   3 of 3 items passed, 719 s
    PASS  corners      14 of 14 items passed, 721 s
    PASS  slack        45 of 45 items passed, 722 s
    PASS  rtl          6 of 6 items passed, 1573 s
    PASS  coverage     3 of 3 items passed, 1845 s
    PASS  power        4 of 4 items passed, 1933 s
    PASS  bench        20 of 20 items passed, 2014 s
    PASS  ir           2 of 2 items passed, 2059 s
    PASS  exceptions   3 of 3 items passed, 2071 s
    PASS  constrained  26 of 26 items passed, 2072 s
    PASS  clocks       30 of 30 items passed, 2072 s
    PASS  sdc          34 of 34 items passed, 2072 s
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  gatesim      24 of 24 items passed, 2179 s
    PASS  mutants      2 of 2 items passed, 2292 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ppg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, run ``ppg_top`` (SIGNOFF OPEN)
-----------------------------------

::

    signoff 1.6d: ppg_top (block, asap7); logs in build/signoff/ppg_top
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  crossings    9 of 9 items passed, 146 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  electrical   19 of 19 items passed, 616 s
    PASS  corners      14 of 14 items passed, 617 s
    PASS  slack        54 of 54 items passed, 618 s
    PASS  bench        20 of 20 items passed, 1285 s
    PASS  rtl          6 of 6 items passed, 1353 s
    PASS  clocks       30 of 30 items passed, 1401 s
    PASS  constrained  26 of 26 items passed, 1402 s
    PASS  exceptions   3 of 3 items passed, 1402 s
    PASS  sdc          34 of 34 items passed, 1402 s
    PASS  power        4 of 4 items passed, 1491 s
    PASS  routing      6 of 6 items passed, 1726 s
    PASS  coverage     3 of 3 items passed, 1732 s
    PASS  ir           2 of 2 items passed, 1787 s
    PASS  macros       11 of 11 items passed, 1826 s
    PASS  gatesim      24 of 24 items passed, 2086 s
    OPEN  mutants      1 of 2 items passed, 3397 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/ppg_top/mutants/mutants.csv [open: 13 of 20 caught (65
    PASS  drc          3 of 3 items passed, 3576 s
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
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  placement    4 of 4 items passed, 541 s
    PASS  crossings    9 of 9 items passed, 573 s
    PASS  rtl          6 of 6 items passed, 1030 s
    PASS  macros       11 of 11 items passed, 1114 s
    PASS  parasitics   3 of 3 items passed, 1182 s
    PASS  electrical   19 of 19 items passed, 1183 s
    PASS  slack        54 of 54 items passed, 1184 s
    PASS  bench        20 of 20 items passed, 1184 s
    PASS  power        4 of 4 items passed, 1184 s
    PASS  corners      14 of 14 items passed, 1184 s
    PASS  exceptions   3 of 3 items passed, 1604 s
    PASS  clocks       30 of 30 items passed, 1605 s
    PASS  constrained  26 of 26 items passed, 1605 s
    PASS  sdc          34 of 34 items passed, 1606 s
    PASS  ir           2 of 2 items passed, 1935 s
    PASS  routing      6 of 6 items passed, 1995 s
    PASS  coverage     3 of 3 items passed, 2010 s
    PASS  gatesim      24 of 24 items passed, 2033 s
    PASS  drc          3 of 3 items passed, 3263 s
    FAIL  mutants      1 of 2 items passed, 3299 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/ppg_top_release/mutants/mutants.csv [open: 13 of 20 ca
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ppg_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Tile, shift workload, run ``ppg_tile_shift``
--------------------------------------------

::

    signoff 1.6d: ppg_tile_shift (block, asap7); logs in build/signoff/ppg_tile_shift
    PASS  power        8 of 8 items passed, 1036 s
    PASS  ir           2 of 2 items passed, 1088 s
    SIGNOFF PARTIAL ppg_tile_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, fro

Top, shift workload, run ``ppg_top_shift``
------------------------------------------

::

    signoff 1.6d: ppg_top_shift (block, asap7); logs in build/signoff/ppg_top_shift
    PASS  power        8 of 8 items passed, 496 s
    PASS  ir           2 of 2 items passed, 695 s
    SIGNOFF PARTIAL ppg_top_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, froz

Summary of make signoff RELEASE=1
---------------------------------

::

    signoff-tile       pass   2475 s
    signoff-tile-shift pass   1093 s
    signoff-top        FAIL   3923 s
    signoff-top-shift  pass    703 s
    signoff-checks     pass    273 s
    signoff-top-release FAIL   3309 s
    4 passed, 2 failed

The run took 11,776 s (196 min 16 s). The top's two steps fail because its
verdicts are OPEN and, at the release run, FAIL, both on the control-logic
mutants alone, which the pending list carries.
Release 1.2, 1.1 GHz grade
--------------------------

The check lines and verdicts of the 1.1 GHz grade's sign-off runs of release 1.2,
cut in the same way: the tile's from commit 6d4da1a, the top's from commit
6e28fb3, on the same build.

Tile, release run ``ppg_tile_1100`` (SIGNOFF PASS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_1100 (block, asap7); logs in /var/cache/hornell-ppg/release12_build/signoff/ppg_tile_1100
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  equiv        5 of 5 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 186 s
    PASS  crossings    7 of 7 items passed, 249 s
    PASS  electrical   19 of 19 items passed, 1042 s
    PASS  parasitics   3 of 3 items passed, 1043 s
    PASS  corners      14 of 14 items passed, 1045 s
    PASS  slack        45 of 45 items passed, 1046 s
    PASS  rtl          6 of 6 items passed, 1243 s
    PASS  routing      6 of 6 items passed, 1310 s
    PASS  exceptions   3 of 3 items passed, 1684 s
    PASS  constrained  26 of 26 items passed, 1685 s
    PASS  clocks       30 of 30 items passed, 1685 s
    PASS  sdc          34 of 34 items passed, 1685 s
    PASS  coverage     3 of 3 items passed, 2153 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  power        4 of 4 items passed, 2479 s
    PASS  bench        20 of 20 items passed, 2499 s
    PASS  gatesim      24 of 24 items passed, 2511 s
    PASS  ir           2 of 2 items passed, 2554 s
    PASS  mutants      2 of 2 items passed, 2645 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ppg_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, run ``ppg_top_1100`` (SIGNOFF OPEN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100 (block, asap7); logs in /var/cache/hornell-ppg/release12_build/signoff/ppg_top_1100
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 900 s
    PASS  grid         7 of 7 items passed, 945 s
    PASS  power        4 of 4 items passed, 1159 s
    PASS  crossings    9 of 9 items passed, 1196 s
    PASS  rtl          6 of 6 items passed, 1263 s
    PASS  parasitics   3 of 3 items passed, 1273 s
    PASS  electrical   19 of 19 items passed, 1274 s
    PASS  corners      14 of 14 items passed, 1274 s
    PASS  slack        54 of 54 items passed, 1275 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  coverage     3 of 3 items passed, 1448 s
    PASS  bench        20 of 20 items passed, 1546 s
    PASS  clocks       30 of 30 items passed, 1551 s
    PASS  macros       11 of 11 items passed, 1552 s
    PASS  exceptions   3 of 3 items passed, 1552 s
    PASS  constrained  26 of 26 items passed, 1552 s
    PASS  sdc          34 of 34 items passed, 1552 s
    PASS  gatesim      24 of 24 items passed, 1929 s
    OPEN  routing      5 of 6 items passed, 2392 s
    OPEN  mutants      1 of 2 items passed, 3552 s
    PASS  drc          3 of 3 items passed, 3729 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top_1100 (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, antenna, rebuilt, faults, record

Top, release run ``ppg_top_1100_release`` (SIGNOFF FAIL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100 (block, asap7); logs in /var/cache/hornell-ppg/release12_build/signoff/ppg_top_1100_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  slack        54 of 54 items passed, 305 s
    PASS  corners      14 of 14 items passed, 305 s
    PASS  crossings    9 of 9 items passed, 321 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  clocks       30 of 30 items passed, 1001 s
    PASS  exceptions   3 of 3 items passed, 1002 s
    PASS  constrained  26 of 26 items passed, 1002 s
    PASS  sdc          34 of 34 items passed, 1002 s
    PASS  macros       11 of 11 items passed, 1329 s
    PASS  rtl          6 of 6 items passed, 1491 s
    FAIL  routing      5 of 6 items passed, 1853 s
    PASS  bench        20 of 20 items passed, 1926 s
    PASS  power        4 of 4 items passed, 1978 s
    PASS  coverage     3 of 3 items passed, 2033 s
    PASS  ir           2 of 2 items passed, 2128 s
    PASS  gatesim      24 of 24 items passed, 2238 s
    FAIL  mutants      1 of 2 items passed, 3351 s
    PASS  drc          3 of 3 items passed, 3691 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ppg_top_1100 (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, antenna, rebuilt, faults

Tile, shift workload, run ``ppg_tile_1100_shift``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_1100_shift (block, asap7); logs in /var/cache/hornell-ppg/release12_build/signoff/ppg_tile_1100_shift
    PASS  power        8 of 8 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1177 s
    SIGNOFF PARTIAL ppg_tile_1100_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings

Top, shift workload, run ``ppg_top_1100_shift``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100_shift (block, asap7); logs in /var/cache/hornell-ppg/release12_build/signoff/ppg_top_1100_shift
    PASS  power        8 of 8 items passed, 521 s
    PASS  ir           2 of 2 items passed, 749 s
    SIGNOFF PARTIAL ppg_top_1100_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,


Release 1.3, development build
------------------------------

The whole runs with ``--record`` of the development build of both grades
(layouts final at commit 2ad5b48), one at a time, and their shift runs;
the logs name the output folder under this build.

Tile, 1.0 GHz, ``ppg_tile`` (SIGNOFF PASS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile (block, asap7); logs in build/signoff/ppg_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  equiv        5 of 5 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  grid         7 of 7 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 554 s
    PASS  parasitics   3 of 3 items passed, 555 s
    PASS  corners      14 of 14 items passed, 557 s
    PASS  slack        45 of 45 items passed, 558 s
    PASS  rtl          6 of 6 items passed, 1358 s
    PASS  routing      6 of 6 items passed, 1696 s
    PASS  crossings    7 of 7 items passed, 1709 s
    PASS  coverage     3 of 3 items passed, 1723 s
    PASS  bench        20 of 20 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 1748 s
    PASS  power        4 of 4 items passed, 1788 s
    PASS  constrained  26 of 26 items passed, 1902 s
    PASS  clocks       30 of 30 items passed, 1902 s
    PASS  exceptions   3 of 3 items passed, 1903 s
    PASS  sdc          34 of 34 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 1915 s
    PASS  gatesim      24 of 24 items passed, 2072 s
    PASS  mutants      2 of 2 items passed, 2149 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Tile, 1.1 GHz, ``ppg_tile_1100`` (SIGNOFF PASS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_1100 (block, asap7); logs in build/signoff/ppg_tile_1100
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 187 s
    PASS  equiv        5 of 5 items passed, 232 s
    PASS  crossings    7 of 7 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  electrical   19 of 19 items passed, 398 s
    PASS  slack        45 of 45 items passed, 400 s
    PASS  corners      14 of 14 items passed, 400 s
    PASS  routing      6 of 6 items passed, 929 s
    PASS  rtl          6 of 6 items passed, 1142 s
    PASS  power        4 of 4 items passed, 1384 s
    PASS  bench        20 of 20 items passed, 1441 s
    PASS  ir           2 of 2 items passed, 1554 s
    PASS  constrained  26 of 26 items passed, 1587 s
    PASS  clocks       30 of 30 items passed, 1588 s
    PASS  exceptions   3 of 3 items passed, 1588 s
    PASS  sdc          34 of 34 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1756 s
    PASS  coverage     3 of 3 items passed, 1822 s
    PASS  gatesim      24 of 24 items passed, 1873 s
    PASS  mutants      2 of 2 items passed, 2216 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppg_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top, 1.0 GHz, ``ppg_top`` (SIGNOFF OPEN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top (block, asap7); logs in build/signoff/ppg_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  electrical   19 of 19 items passed, 286 s
    PASS  slack        54 of 54 items passed, 288 s
    PASS  corners      14 of 14 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 389 s
    PASS  crossings    9 of 9 items passed, 527 s
    PASS  grid         7 of 7 items passed, 640 s
    PASS  equiv        6 of 6 items passed, 644 s
    PASS  bench        20 of 20 items passed, 908 s
    PASS  clocks       30 of 30 items passed, 974 s
    PASS  exceptions   3 of 3 items passed, 975 s
    PASS  constrained  26 of 26 items passed, 975 s
    PASS  sdc          34 of 34 items passed, 975 s
    PASS  rtl          6 of 6 items passed, 1188 s
    PASS  coverage     3 of 3 items passed, 1220 s
    PASS  routing      6 of 6 items passed, 1400 s
    PASS  power        4 of 4 items passed, 1514 s
    PASS  macros       11 of 11 items passed, 1529 s
    PASS  gatesim      24 of 24 items passed, 1564 s
    PASS  ir           2 of 2 items passed, 1708 s
    OPEN  mutants      1 of 2 items passed, 2848 s
    PASS  drc          3 of 3 items passed, 3009 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Top, 1.1 GHz, ``ppg_top_1100`` (SIGNOFF OPEN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100 (block, asap7); logs in build/signoff/ppg_top_1100
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  crossings    9 of 9 items passed, 638 s
    PASS  parasitics   3 of 3 items passed, 688 s
    PASS  electrical   19 of 19 items passed, 688 s
    PASS  slack        54 of 54 items passed, 689 s
    PASS  corners      14 of 14 items passed, 689 s
    PASS  macros       11 of 11 items passed, 1362 s
    PASS  clocks       30 of 30 items passed, 1467 s
    PASS  exceptions   3 of 3 items passed, 1467 s
    PASS  constrained  26 of 26 items passed, 1468 s
    PASS  sdc          34 of 34 items passed, 1468 s
    PASS  routing      6 of 6 items passed, 1509 s
    PASS  rtl          6 of 6 items passed, 1513 s
    PASS  bench        20 of 20 items passed, 1650 s
    PASS  coverage     3 of 3 items passed, 1861 s
    PASS  power        4 of 4 items passed, 1911 s
    PASS  gatesim      24 of 24 items passed, 1972 s
    PASS  ir           2 of 2 items passed, 2086 s
    OPEN  mutants      1 of 2 items passed, 3396 s
    PASS  drc          3 of 3 items passed, 3436 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top_1100 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Shift run ``ppg_tile_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_shift (block, asap7); logs in build/signoff/ppg_tile_shift
    PASS  power        8 of 8 items passed, 935 s
    PASS  ir           2 of 2 items passed, 991 s
    SIGNOFF PARTIAL ppg_tile_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, fro

Shift run ``ppg_tile_1100_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_1100_shift (block, asap7); logs in build/signoff/ppg_tile_1100_shift
    PASS  power        8 of 8 items passed, 912 s
    PASS  ir           2 of 2 items passed, 976 s
    SIGNOFF PARTIAL ppg_tile_1100_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings

Shift run ``ppg_top_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_shift (block, asap7); logs in build/signoff/ppg_top_shift
    PASS  power        8 of 8 items passed, 502 s
    PASS  ir           2 of 2 items passed, 685 s
    SIGNOFF PARTIAL ppg_top_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, froz

Shift run ``ppg_top_1100_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100_shift (block, asap7); logs in build/signoff/ppg_top_1100_shift
    PASS  power        8 of 8 items passed, 439 s
    PASS  ir           2 of 2 items passed, 640 s
    SIGNOFF PARTIAL ppg_top_1100_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,


Mended RTL, development build
-----------------------------

The whole runs of the layouts of the mended RTL (commit ec869e6), begun on
commit f11e675 for the tiles and 184a924 for the tops, in the same form.

Tile, 1.0 GHz, run ``ppg_tile`` (SIGNOFF PASS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile (block, asap7); logs in build/signoff/ppg_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  equiv        5 of 5 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 79 s
    PASS  routing      6 of 6 items passed, 111 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 536 s
    PASS  electrical   19 of 19 items passed, 536 s
    PASS  slack        45 of 45 items passed, 537 s
    PASS  corners      14 of 14 items passed, 537 s
    PASS  crossings    7 of 7 items passed, 1003 s
    PASS  power        4 of 4 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  bench        20 of 20 items passed, 1268 s
    PASS  constrained  26 of 26 items passed, 1361 s
    PASS  clocks       30 of 30 items passed, 1361 s
    PASS  exceptions   3 of 3 items passed, 1361 s
    PASS  sdc          34 of 34 items passed, 1361 s
    PASS  coverage     3 of 3 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1429 s
    PASS  gatesim      24 of 24 items passed, 1723 s
    PASS  mutants      2 of 2 items passed, 1732 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Tile, 1.1 GHz, run ``ppg_tile_1100`` (SIGNOFF PASS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_1100 (block, asap7); logs in build/signoff/ppg_tile_1100
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  lvs          7 of 7 items passed, 64 s
    PASS  equiv        5 of 5 items passed, 104 s
    PASS  routing      6 of 6 items passed, 912 s
    PASS  crossings    7 of 7 items passed, 986 s
    PASS  coverage     3 of 3 items passed, 1029 s
    PASS  bench        20 of 20 items passed, 1114 s
    PASS  parasitics   3 of 3 items passed, 1147 s
    PASS  electrical   19 of 19 items passed, 1147 s
    PASS  slack        45 of 45 items passed, 1148 s
    PASS  corners      14 of 14 items passed, 1148 s
    PASS  rtl          6 of 6 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  gatesim      24 of 24 items passed, 1640 s
    PASS  clocks       30 of 30 items passed, 1690 s
    PASS  constrained  26 of 26 items passed, 1690 s
    PASS  exceptions   3 of 3 items passed, 1690 s
    PASS  sdc          34 of 34 items passed, 1691 s
    PASS  power        4 of 4 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  ir           2 of 2 items passed, 1764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppg_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top, 1.0 GHz, run ``ppg_top`` (SIGNOFF OPEN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top (block, asap7); logs in build/signoff/ppg_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    9 of 9 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  slack        54 of 54 items passed, 133 s
    PASS  corners      14 of 14 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 185 s
    PASS  clocks       30 of 30 items passed, 1006 s
    PASS  exceptions   3 of 3 items passed, 1006 s
    PASS  constrained  26 of 26 items passed, 1006 s
    PASS  sdc          34 of 34 items passed, 1007 s
    PASS  routing      6 of 6 items passed, 1172 s
    PASS  rtl          6 of 6 items passed, 1467 s
    PASS  bench        20 of 20 items passed, 1485 s
    PASS  power        4 of 4 items passed, 1559 s
    PASS  macros       11 of 11 items passed, 1561 s
    PASS  coverage     3 of 3 items passed, 1583 s
    PASS  gatesim      24 of 24 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 2363 s
    OPEN  mutants      1 of 2 items passed, 2447 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Top, 1.1 GHz, run ``ppg_top_1100`` (SIGNOFF OPEN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100 (block, asap7); logs in build/signoff/ppg_top_1100
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 187 s
    PASS  crossings    9 of 9 items passed, 548 s
    PASS  parasitics   3 of 3 items passed, 606 s
    PASS  electrical   19 of 19 items passed, 607 s
    PASS  slack        54 of 54 items passed, 607 s
    PASS  corners      14 of 14 items passed, 607 s
    PASS  coverage     3 of 3 items passed, 1054 s
    PASS  routing      6 of 6 items passed, 1086 s
    PASS  macros       11 of 11 items passed, 1086 s
    PASS  bench        20 of 20 items passed, 1136 s
    PASS  clocks       30 of 30 items passed, 1158 s
    PASS  constrained  26 of 26 items passed, 1158 s
    PASS  exceptions   3 of 3 items passed, 1158 s
    PASS  sdc          34 of 34 items passed, 1158 s
    PASS  rtl          6 of 6 items passed, 1436 s
    PASS  gatesim      24 of 24 items passed, 1617 s
    PASS  power        4 of 4 items passed, 1625 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 2228 s
    OPEN  mutants      1 of 2 items passed, 2356 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top_1100 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Shift run ``ppg_tile_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_shift (block, asap7); logs in build/signoff/ppg_tile_shift
    PASS  power        8 of 8 items passed, 494 s
    PASS  ir           2 of 2 items passed, 532 s
    SIGNOFF PARTIAL ppg_tile_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, fro

Shift run ``ppg_tile_1100_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_tile_1100_shift (block, asap7); logs in build/signoff/ppg_tile_1100_shift
    PASS  power        8 of 8 items passed, 808 s
    PASS  ir           2 of 2 items passed, 850 s
    SIGNOFF PARTIAL ppg_tile_1100_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings

Shift run ``ppg_top_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_shift (block, asap7); logs in build/signoff/ppg_top_shift
    PASS  power        8 of 8 items passed, 266 s
    PASS  ir           2 of 2 items passed, 382 s
    SIGNOFF PARTIAL ppg_top_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, froz

Shift run ``ppg_top_1100_shift`` (power and ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff 1.6d: ppg_top_1100_shift (block, asap7); logs in build/signoff/ppg_top_1100_shift
    PASS  power        8 of 8 items passed, 268 s
    PASS  ir           2 of 2 items passed, 389 s
    SIGNOFF PARTIAL ppg_top_1100_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
