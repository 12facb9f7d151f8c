Speed grade of 1.1 GHz
======================

The 1.1 GHz grade is the same RTL, testbench and function as the 1.0 GHz
grade, in the same outlines and with the same pins and bumps. Its limits
allow a ``clk`` period of at most 0.909 ns; the grade runs at 0.908 ns in
every mode (see "The period" below). The period is written only in the
grade's design files (``designs/ppg_tile_1100.json`` and
``designs/ppg_top_1100.json``), and ``make GRADE=1100`` builds the grade in
``build/ppg_tile_1100``, ``build/ppg_top_1100``, ``build/checks_1100`` and
``build/handoff_1100``, beside the 1.0 GHz grade's folders.

.. image:: ppg_tile_1100_route.png
   :width: 640

The grade's routed tile, from its final layout (release 1.2, run
``ppg_tile_1100``), with the notch at the top right.

.. image:: ppg_top_1100_route.png
   :width: 640

The grade's final top, fill hidden (release 1.2, run ``ppg_top_1100``):
the same outline, tiles and SRAMs as the 1.0 GHz grade's.

The period
----------

The testbench's clock toggles every half period, rounded to its time
precision of 1 ps. At 0.909 ns each half became 0.455 ns, so the bench ran
at 0.910 ns while sign-off held the power workload to the constraints'
0.909 ns: the workload read 7.992 samples a cycle, and bench, power, ir and
mutants failed on it. At 0.908 ns each half is exactly 0.454 ns, and the
tile's bench passed with eight samples a cycle, 20 cycles from read to DAC
and no spread between lanes (commit 6d69b79, and every sign-off run of the
grade since). The grade therefore keeps 1 ps of the 0.909 ns that its
limits allow, and its rate is 8.81 GS/s per lane.

The worklist at 1.0 GHz
-----------------------

The grade takes about 91 ps from every path of ``clk``. Every setup endpoint
of the routed 1.0 GHz tile with less than that at SS in functional mode
(``make tile-worklist WORKLIST_MARGIN_PS=91`` on the 1.0 GHz tile of commit
6d4da1a, whose layout is release 1.1's byte for byte) is listed here by
unit. The project's own extraction finds 172 endpoints, where sign-off's
figure is 156:

====================== ========= ============ ===================
Unit                   Endpoints Worst (ps)   Short of 91 ps, sum
====================== ========= ============ ===================
``u_timing``           27        +25.7        1,047.8 ps
``u_jitter/u_spread``  43        +38.3        992.3 ps
``u_jitter/u_bounded`` 26        +34.2        644.9 ps
``u_jitter/u_sine``    12        +31.3        450.1 ps
``u_jitter/u_random``  13        +51.7        337.1 ps
``u_farrow0`` to ``7`` 47        +30.5        1,714.3 ps
``u_ring_node``        2         +60.7        30.5 ps
``u_window``           2         +80.6        13.5 ps
====================== ========= ============ ===================

The worst is the timing accumulator, ``u_timing/bound_step[0]`` to
``u_timing/slip_mu_bus[54]``: an RVT flip-flop and 20 cells, 18 of them
LVT and seven of them full adders, 898.2 ps from the flip-flop's clock pin
to the endpoint, with +25.7 ps of slack. Each of these paths was built by
synthesis and repaired by the flow against a 1 ns period, which left them
only as fast as that period asked. So the first attempt took the whole
flow to the grade's period before any local fix: synthesis, placement,
tree, repair and routing all see the grade's period from its design file,
with the tile's port budgets as the same shares of it (commit a151b22).

Attempt 1: the whole flow at the grade's period
-----------------------------------------------

The attempt was judged against the whole list after each stage (``make
GRADE=1100 tile-worklist WORKLIST_MARGIN_PS=25``, own extraction,
functional mode at SS, at 0.908 ns, commit 6d4da1a):

=========== ====================== =========================================
Stage       Endpoints under 0 ps   Endpoints under 25 ps, by unit
=========== ====================== =========================================
placement   none                   16: ``u_jitter/u_spread`` 7, Farrow lanes
                                   9 (``u_farrow7`` 4)
clock tree  none                   2: ``u_window`` 1, ``u_farrow7`` 1
global      none                   23: ``u_jitter/u_spread`` 7, Farrow
route                              lanes 10, ``u_timing`` 2,
                                   ``u_jitter/u_random`` 2, ``u_window`` 1,
                                   ``u_jitter`` 1
final       none                   8: ``u_jitter/u_spread`` 4, Farrow lanes
                                   4 (``u_farrow3`` 2, worst +14.6 ps)
=========== ====================== =========================================

The accumulator path now takes 721.6 ps from the clock pin to the endpoint,
176.6 ps less, with +103.2 ps of slack at 0.908 ns (own extraction).
Synthesis built its adder for the shorter period as a carry chain of
majority and AND-OR cells with three full adders left (22 cells: 12
SLVT, 7 LVT, 3 RVT), and the launching flip-flop is LVT, 27.5 ps faster from clock
to output. Sign-off's timing of the routed tile (run ``ppg_tile_1100``)
gave +18.6 ps of setup and +11.9 ps of hold over every mode and corner.
Its worst setup path lies inside a Farrow lane,
``u_farrow3/power_ts3[11]`` to ``u_farrow3/term_p1[32]``, and the
accumulator is no longer among the worst. The other candidates of the plan
were not needed: Vt stays as synthesis and repair chose it, with no useful
skew, no placement guides and no RTL change, so the tile's flow scripts
differ by grade in the rows of its outline alone.

============================== ====================== ======================
Figure (tile)                  1.0 GHz, release 1.1   1.1 GHz
============================== ====================== ======================
Synthesized cells, area        21,430, 3,088.0 um2    21,710, 3,122.2 um2
SLVT share of cells, synthesis 3.4%                   6.2%
Placed and routed cells        22,872                 23,077
Cell area, routed              3,569.1 um2            3,604.2 um2
Utilization of the L           57.1%                  57.6%
SLVT share of cells, routed    4.3%                   4.6%
Hold buffers                   151, 0.33%             279, 0.64%
Setup, hold (sign-off, every   +34.8 ps, +11.8 ps     +18.6 ps, +11.9 ps
mode and corner)
============================== ====================== ======================

The figures come from the synthesis reports and the flow's final figures of
each tile (``make check-cells`` counts the same), and from the named
sign-off runs (release 1.1's ``ppg_tile`` and release 1.2's
``ppg_tile_1100``). The L keeps release 1.1's 232 rows.

The tile's port budgets as shares
---------------------------------

``scan_in`` has 50% to 80% of the ``clk`` period in func and capture: 726.4
ps at most at 0.908 ns, against 800 ps at 1.0 ns. Chain 7's first register
is now ``u_farrow7/power_ts2[15]``, placed there by the stitching, and its
path from ``scan_in[7]`` has +30.9 ps at SS in func (own extraction on the
final tile); with the 1.0 GHz budget of 800 ps it would miss by about
43 ps. At 1.0 GHz the same port's path into
``u_ring_node/u_snapshot/snapshot[4]`` has +60.7 ps. Sign-off's worst
setup at TT and FF is this path, and it passes (run ``ppg_tile_1100``).

The top
-------

The top takes the grade's tile views and the same flow, with one
difference: its shift-mode hold repair at global route keeps 25 ps instead
of 15 ps (commit 6d4da1a). Repaired to 15 ps, the grade's top held
``scan_in[3]`` into ``u_seq5/pattern_length[4]`` at +13.5 ps on its own
and +7.1 ps in flat timing, under the 10 ps that flat hold keeps, because
``scan_clk1``'s mean arrival over both levels came 6.5 ps earlier than the
top's alone. With 25 ps, flat hold is +12.3 ps at FF in every mode. The
repair placed 1,021 buffers in shift mode, against 12 in the 1.0 GHz grade,
so the top's hold buffers rose to 1,356 cells, 3.88% of its cell area
(under 8%); a repair held to the ports' own paths would take fewer, and is
listed as open in the README.

============================== ====================== ======================
Figure (top, flow)             1.0 GHz, release 1.1   1.1 GHz
============================== ====================== ======================
Placed cells, own              18,853                 19,696
Cell area                      2,544.2 um2            2,607.1 um2
SLVT share of cells            7.1%                   8.0%
Hold buffers                   382, 1.21%             1,356, 3.88%
Flow's final setup (SS), hold  +86.4 ps, +15.2 ps     +51.3 ps, +15.3 ps
(FF)
============================== ====================== ======================

Flat timing of both levels (``make GRADE=1100 check-flat``, commit
6d4da1a) gave +14.6 ps of setup at SS in func and capture and +12.3 ps of
hold at FF in func, capture and shift. ``clk`` reaches the registers of
both levels 367.6 to 532.7 ps after the top's port at SS (143.5 ps of
skew), and 226.1 to 322.9 ps at FF.

Sign-off faults of the grade's top
----------------------------------

The grade's top failed two sign-off checks that release 1.1's passed, each
for a detail of the new layout, and neither was a fault of the layout:

- crossings (run ``ppg_top_1100`` at commit 6d4da1a): the scan chains are
  stitched by location, and on the grade's layout the top's segment 4 ends
  on ``u_ring_master.host_out_valid``, a ``ring_clk`` register, where the
  1.0 GHz grade's ends on ``host_in_ready``. Its path into the segment's
  lockup latch is a scan path like the other three that the configuration
  lists, so the grade's configuration lists it instead (commit 76e3473).
- routing (run ``ppg_top_1100`` at commit 76e3473): 16 end-of-line
  keep-out faults on M5, two at each tile, where the top's wire lands on
  the tile's ``scan_out[6]`` pin (a 24 by 84 nm M5 shape on the tile's
  edge). The tile's merged abstract holds the pin net's own wire, leaving
  the pin inward, as an obstruction of the pin's width abutting it (77.76
  to 77.784 um, 0.084 to 0.131 um in the tile's frame), and the keep-out
  beyond the top wire's end reaches it. In the flat layout that metal is
  the pin's own net. The router, which read the same abstract, reported no
  violation. Commit 0475620 dropped every merged obstruction that abuts a
  pin end-on within its width: two in the grade's tile (``scan_out[6]``
  and ``sym_data[7]``) and one in the 1.0 GHz grade's
  (``ring_in_data[1]``). The top's flow gave the same final DEF with it in
  both grades, and the 1.0 GHz top's routing check passed with it (run
  ``lead_top1000_lef``), but the project's abstract check then found the
  wire's metal uncovered by the abstract (``M5 of the layout not covered
  by the LEF at (65.760 0.084 65.784 0.803)`` on the 1.0 GHz tile), and
  the 1.0 GHz grade's abstract had changed. The change was reverted
  (commit 086df64), and the faults stand as the pending row
  ``ppg_top_1100:routing:rules/Lef58EolKeepOut/M5`` (commit 6e28fb3). An
  abstract that shows that wire as metal of the pin's net, without moving
  the pin shape that the drop-in check holds, is still to be written.

Checks that held one layout
---------------------------

Two of the project's checks failed on the grade's layouts for details of
release 1.1's layout (commit 488ac98):

- The top's scan shift with ``ring_clk`` running expected exactly chains
  4 to 7 to break. On the grade's layout other chains broke. The check now
  runs the case from four random starts and asks what the clock groups
  decide: at the tile, chains 0 to 5 stay whole and 6 and 7 break in at
  least one; at the top, chains 2 and 3 stay whole (commit df4e545).
- The tile's floorplan check wanted each lockup latch to drive
  ``scan_out`` itself, and the grade's placement buffered chains 0 and 7
  to their ports.
