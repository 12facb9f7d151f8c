Sign-off report excerpts
========================

The check lines and verdicts of the whole sign-off runs named in the run
table, as the sign-off command printed them, with its notes left out and
long lines cut at 160 characters.

Tile, run ``ppg_tile`` (SIGNOFF PASS)
-------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 992 s
    PASS  electrical   19 of 19 items passed, 993 s
    PASS  slack        45 of 45 items passed, 994 s
    PASS  corners      14 of 14 items passed, 994 s
    PASS  grid         7 of 7 items passed, 1220 s
    PASS  crossings    7 of 7 items passed, 1268 s
    PASS  routing      6 of 6 items passed, 1554 s
    PASS  equiv        5 of 5 items passed, 1555 s
    PASS  bench        19 of 19 items passed, 1580 s
    PASS  coverage     3 of 3 items passed, 1938 s
    PASS  exceptions   3 of 3 items passed, 2084 s
    PASS  clocks       30 of 30 items passed, 2084 s
    PASS  constrained  26 of 26 items passed, 2084 s
    PASS  sdc          34 of 34 items passed, 2085 s
    PASS  drc          3 of 3 items passed, 2265 s
    PASS  power        4 of 4 items passed, 2280 s
    PASS  gatesim      22 of 22 items passed, 2293 s
    PASS  rtl          6 of 6 items passed, 2297 s
    PASS  ir           2 of 2 items passed, 2322 s
    PASS  mutants      2 of 2 items passed, 2475 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ppg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, run ``ppg_top`` (SIGNOFF OPEN)
-----------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 99 s
    OPEN  parasitics   0 of 3 items passed, 108 s
            fail SS: 528 of 19778 loaded nets have no or partial parasitics (unrouted or open?): dac0_data[0], dac0_data[10], dac0_data[11], dac0_data[12], dac0_dat
            fail TT: 528 of 19778 loaded nets have no or partial parasitics (unrouted or open?): dac0_data[0], dac0_data[10], dac0_data[11], dac0_data[12], dac0_dat
            fail FF: 528 of 19778 loaded nets have no or partial parasitics (unrouted or open?): dac0_data[0], dac0_data[10], dac0_data[11], dac0_data[12], dac0_dat
    OPEN  electrical   18 of 19 items passed, 110 s
            fail port_buffers: 528 ports meet logic with no buffer or pad between: dac0_data[0], dac0_data[10], dac0_data[11], dac0_data[12], dac0_data[13] and 523 
    PASS  corners      14 of 14 items passed, 112 s
    PASS  slack        54 of 54 items passed, 112 s
    PASS  placement    4 of 4 items passed, 148 s
    PASS  crossings    9 of 9 items passed, 168 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  rtl          6 of 6 items passed, 403 s
    PASS  macros       11 of 11 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  clocks       30 of 30 items passed, 537 s
    PASS  constrained  26 of 26 items passed, 537 s
    PASS  exceptions   3 of 3 items passed, 537 s
    PASS  sdc          34 of 34 items passed, 538 s
    PASS  power        4 of 4 items passed, 840 s
    PASS  routing      6 of 6 items passed, 1078 s
    PASS  bench        19 of 19 items passed, 1080 s
    OPEN  gatesim      21 of 22 items passed, 1090 s
            fail final/test=ring_reset: fails from seed2: BENCH FAIL test=ring_reset with 10 errors, after: ERROR 4215.500 ns: lane 2 sample cycle 1607: expected 10
    PASS  coverage     3 of 3 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1280 s
    OPEN  mutants      1 of 2 items passed, 2267 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/ppg_top/mutants/mutants.csv [op
    PASS  drc          3 of 3 items passed, 2652 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppg_top (not signed off): 25 passed; open: mutants, gatesim, parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Shift workload, runs ``so_tile_shift_power`` and ``so_top_shift_power``
-----------------------------------------------------------------------

::

    tile_shift_power.log:PASS  power        8 of 8 items passed, 811 s
    tile_shift_power.log:PASS  ir           2 of 2 items passed, 866 s
    tile_shift_power.log:figures: power_mw=2.1337
    tile_shift_power.log:SIGNOFF PARTIAL ppg_tile_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, stru
    top_shift_power.log:PASS  power        8 of 8 items passed, 422 s
    top_shift_power.log:PASS  ir           2 of 2 items passed, 770 s
    top_shift_power.log:figures: power_mw=137.58
    top_shift_power.log:SIGNOFF PARTIAL ppg_top_shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, struct
