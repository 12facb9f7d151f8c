Release 1.3: both tops
======================

Release 1.2 left the top of each grade open on the control-logic mutants,
and the 1.1 GHz grade's top on 16 end-of-line keep-out faults where its
wires land on each tile's ``scan_out[6]``. This record gives the causes
found, the changes made to the flow of both grades with the RTL unchanged,
and the runs that judge them. Figures name their run or commit; sign-off
runs are named by their output folder under ``build/signoff``.

Pin access at the tile's edge
-----------------------------

A wire of the top or chip lands on a tile pin end-on, along the pin's
layer, and ends inside it. The kit's technology LEF gives M4 and M5 an
end-of-line keep-out for an end narrower than 0.025 um: 0.048 um behind the
end, 0.02425 um to each side and 0.048 um past it, corners only (M6 and M7
the same with 0.03225 um at the side for ends under 0.05 um). Where the
tile's router left a pin inward on the pin's own layer, the abstract shows
that wire as an obstruction at the pin's inner end, inside the keep-out of
any outside wire that lands on the pin; in the flat layout it is the pin's
own net. The top's routing check sees this only at pins that its own wires
reach end-on, which is why release 1.1's top passed with the fault at
``ring_in_data[1]``. The merged abstract also joined the bottom row's pins
into one obstruction whose ends stood inside the keep-out of the row's end
pins.

The project's keep-out check (``scripts/check_pin_keepout.py``, ``make
check-pin-keepout``) reads the rule of each pin's layer from the kit's
technology LEF and draws, for every boundary pin of an abstract, the region
that a minimum-width wire landing end-on must keep clear, at the pin's
inner end. A corner of the obstructions (merged as a router merges them) or
of another pin strictly inside that region is a fault. Boundary pins are
those that end, along their long side, on the die's edge or the notch, or
within 0.1 um of it, since the notch pins stand 0.096 um back.

======================================= ===== ================================================
Abstract                                Pins  Faults
======================================= ===== ================================================
release 1.2, 1.0 GHz grade (cut, case)  125   8: ``dac_data[8]``, ``dac_marker[1]``,
                                              ``ring_clk``, ``ring_in_data[1]``, ``[4]``,
                                              ``[5]``, ``scan_in[0]``, ``scan_out[7]``
release 1.2, 1.1 GHz grade (cut, case)  125   8: ``dac_data[2]``, ``[9]``, ``ring_out_frame``,
                                              ``ring_rst_n``, ``scan_in[0]``, ``scan_out[6]``,
                                              ``scan_out[7]``, ``sym_data[7]``
new, 1.0 GHz grade (commit 4b86054)     125   0
new, 1.1 GHz grade (commit 4b86054)     125   0
======================================= ===== ================================================

The search of release 1.2 looked only for obstructions that abut a pin, and
found three of these sixteen. The cases in ``tests/cases/pin_keepout`` are
cut from release 1.2's hand-off abstracts by their generator, and ``make
check-cases-pin-keepout`` sees them fail at ``ring_in_data[1]`` and
``scan_out[6]``, and a technology file without the rule fail as unread.

The fix is in the tile's flow of both grades (``flow/pin_keepout.tcl``,
sourced at the global route stage). At every boundary pin it puts
obstructions of the layer's least width on the pin's layer: one across the
region past the pin's inner end, from one spacing beyond it, and one on each
neighbouring track along the pin's last stretch. No wire fits in the
spacing between them and the pin, so the router reaches each pin by a via
inside it. That is 369 obstructions at 123 pin shapes (the two supply
pins' ends are too wide for the rule), and detailed routing of both grades
ends with 0 violations. The obstructions only steer the router and are
taken out once the tile is routed: left in the layout, they were read by
sign-off's routing check as wide blockages, and it held the tile's wires
near the notch pins to them (9 spacing faults in the 1.0 GHz tile's whole
run at commit 4b86054, its only failed check); without them the routing and the views
are the same files. The abstract now shows the shapes as drawn in a band
along the bottom pin row as well as along the notch's edges
(``scripts/abstract_pins.py``). The pins' names, layers, shapes and places
are unchanged: ``make check-dropin`` finds 0 differences in both grades
against release 1.1's tables (125 tile pins, 577 top pins, 44 bumps), and
the 1.1 GHz grade's hand-off abstracts and bumps against the 1.0 GHz
grade's directly (``scripts/check_dropin.py compare``) also 0. The abstract
still covers every metal of the layout (``make check-views``).

.. image:: ppg_tile_1100_pins.png
   :width: 640

The 1.1 GHz grade's tile at the east end of its bottom pin row, from its
final layout (commit 2ad5b48, ``make GRADE=1100 tile-final``): the pins
``scan_out[5]``, ``[6]`` and ``[7]`` on M5 (red, 0.084 um tall from the
die's edge), each reached by an M4 wire from a via inside the pin, with no
metal on M5 past the pins' inner ends, where release 1.2 had
``scan_out[6]``'s wire. ``ppg_tile_pins.png`` is the same place in the
1.0 GHz grade's tile.

On the new tiles the 1.1 GHz grade's top routing check passes every rule
(run ``lead_ppg_top_1100_routing``, 545 s), and so does the 1.0 GHz grade's
(``lead_ppg_top_routing``); the routing row was removed (commit a9cda91).

The top's own abstract
~~~~~~~~~~~~~~~~~~~~~~

The same check, run by hand on both grades' new top abstracts with the
serializers' rooms (the notches' M1 blockages of the top's DEF) as rooms,
finds 1,103 faults at 575 boundary pins: the 47 pins on the west edge and
both ends of the 528 DAC landing pins. The top's abstract closes all metal
but the rooms and a lane of one spacing around each pin, so an obstruction
corner stands 0.024 um beside each pin's end, inside the 0.02425 um side
extension. This is not changed in this release; the integration notes say
how a chip lands on these pins (a via from the layer above, inside the
pin), and it stands as an open item.

Shift hold at both tops
-----------------------

The constraints count every port's budget from the register nearest the
mean clock arrival (sign-off's ``at_mean_arrival``). Flat timing takes that
mean over the registers of both levels, the top alone over its own, with
each tile a macro. Measured on release 1.2's 1.1 GHz grade at FF in shift
mode, flat and alone (scratch scripts, not kept):

=========== ========== ========= ========= ==========================
Clock       Top alone  Flat      Flat less Registers (top, tiles)
=========== ========== ========= ========= ==========================
scan_clk0   257.09 ps  251.79 ps -5.30 ps  794, 9,288
scan_clk1   259.55 ps  253.00 ps -6.55 ps  578, 9,480
scan_clk2   326.08 ps  321.76 ps -4.32 ps  762, 9,184
scan_clk3   287.21 ps  289.07 ps +1.86 ps  1,007, 9,160
=========== ========== ========= ========= ==========================

The top's own registers give the same mean in both (257.09 ps for
``scan_clk0``); the tiles' registers, which are most of them, move it. So a
port whose chain begins or ends at the top takes its hold budget from a
reference 5 to 7 ps earlier in flat timing than the top sees: on that
layout ``scan_in[3]`` into ``u_seq5/pattern_length[4]`` read +23.6 ps alone
and +17.0 ps flat. Register-to-register shift paths are not moved by this;
their flat hold was at least +54.9 ps across the levels.

The top's flow now estimates the flat mean in each shift repair session
(``flat_port_hold`` in ``flow/top/common.tcl``): the top's registers, plus
for every tile the count and mean latency of the registers behind each
clock pin (written at SS and FF with the tile's views, ``ppg_tile_SS.sinks``
and ``ppg_tile_FF.sinks``) added to the arrival at the tile's pin. Each
input's hold budget moves earlier by the amount that its reference register
arrives after the estimate at FF, and each output's by the amount that it
arrives before; no budget is eased and setup budgets stay. One register
could not stand for the flat mean at both corners (12 to 16 ps off at one
of them), so the budget moves rather than the reference, at FF, where shift
hold binds. On release 1.2's layout the estimate came 2.2 to 3.1 ps earlier
than flat's mean, which errs to the strict side for inputs, and the moved
budgets read +14.8 ps on ``scan_in[3]`` (flat +17.0) and +28.4 ps on
``scan_in[0]`` (flat +30.9). Every shift path then keeps the same 15 ps in
both grades, where the 1.1 GHz grade had kept 25 ps.

=============================== ================== ==================
Top (flow, ``final.figures``)   1.0 GHz            1.1 GHz
=============================== ================== ==================
Release 1.1 / 1.2               382, 1.21%         1,356, 3.88%
This release (commit c32ac10)   359, 1.14%         385, 1.23%
Shift repair buffers (tree,     28, 29             20, 26
global route)
Flat hold, every mode (FF)      +12.2 ps           +12.5 ps
Flat setup (SS)                 +22.3 ps           +14.5 ps
=============================== ================== ==================

The hold buffer counts are the top's, with their share of its cell area.
Flat figures are ``make check-flat`` and ``make GRADE=1100 check-flat`` on
the new final layouts; the worst flat hold in both is inside a tile.

The ``scan_en`` model
---------------------

Check-views read ``scan_en``'s setup to ``ring_clk`` 44.96 ps (tile, SS)
and 45.03 ps (top) pessimistic at 1.0 GHz, and within 0.01 ps at 1.1 GHz.
The arc compared alone: flat 9,725.42 ps and model 9,680.46 ps at 1.0 GHz,
9,480.66 ps in both at 1.1 GHz (release 1.2's check folders). The model
writer keeps the group muxes' inferred clock gating checks on their select,
which the constraints make false (it leaves out exceptions with ``-to``);
at 1.0 GHz that check was the tightest on the arc, and at 1.1 GHz a real
path from ``scan_en`` to a ``ring_clk`` register was tighter still and hid
it. The views' sessions of both levels now disable those inferred checks
before the model is written (commit 48e382a). ``make check-views`` then
gives ``scan_en`` 0.00 ps (tile) and 0.04 ps (top) at 1.0 GHz, and 0.00
and 0.01 ps at 1.1 GHz, within the 2 ps of every other arc; every other arc
lies within +0.02 ps and 1.17 ps.

Control mutants and the patience
--------------------------------

See "Mutants and the testbench", section "Patience trials": the proofs keep
their CPU limits at every patience tried, and the control draw stays 13 of
20 in both grades.

Development build
-----------------

Both grades in one build folder on this machine's 15 cores, the flow's
stages from the sources, then each level's whole sign-off with
``--record``, one at a time, with the shift runs, the project checks and
the hand-off beside them. The times are wall-clock, beside other runs:

=============================== ============= =============
Step                            1.0 GHz       1.1 GHz
=============================== ============= =============
Tile, tree to views (a)         6 min 36 s    6 min 31 s
Top, placement to GDS (b)       4 min 40 s    4 min 43 s
Flat timing (c)                 2 min 44 s    2 min 50 s
Hand-off and its checks (d)     2 min 50 s    2 min 34 s
Project checks (e)              4 min 20 s    3 min 25 s
Tile, whole sign-off            2,159 s       2,224 s
Tile, shift run                 995 s         980 s
Top, whole sign-off             3,014 s       3,441 s
Top, shift run                  688 s         644 s
=============================== ============= =============

(a) ``make tile-views tile-final``, the pin keep-out's obstructions taken
out after routing; (b) ``make top-final top-timing`` at commit c32ac10;
(c) ``make check-flat``; (d) ``make handoff check-views check-cases-views
check-dropin check-pin-keepout``; (e) ``make checks check-cases check-bumps
check-floorplan check-top-area check-selftest``. Each grade's command takes
``GRADE=1100`` for the 1.1 GHz column; the whole runs are with
``--record``.

The four whole runs took 181 min in a row. A grade's clean release (``make
signoff RELEASE=1``) builds both levels and then runs the tile's release
run, the shift runs, the top's ordinary and release runs and the project
checks in a row: by these times about 170 min at 1.0 GHz and 190 min at
1.1 GHz, which fits a session of its own but not two.

Verdicts: ``ppg_tile`` and ``ppg_tile_1100`` SIGNOFF PASS, 27 checks
passed; ``ppg_top`` and ``ppg_top_1100`` SIGNOFF OPEN, 28 checks passed,
open only on the control mutants. The excerpts are in "Sign-off report
excerpts", section "Release 1.3, development build".

CI
--

CI's sign-off step needs only the sources and now runs beside the flow's
steps, which follow one another (commit e002a9a). In a clone of commit
4b86054 the sign-off step took 1,188 s and the other five 343 s together,
while a whole sign-off of the tile ran on the same machine.
