Top spine sized by its SRAMs
============================

In release 1.0 the top's spine was 276 rows (74.52 um) tall and its rows
were 7.8% filled by the top's own cells (``make check-top-area`` on release
1.0's final layout). Each column's two SRAMs stood staggered, one at each
edge of the spine, so the spine was two SRAM heights tall while the logic
sat in clusters beside them. We stood each column's SRAMs level, pins facing
across the column's middle under the tiles' symbol pins, and sized the spine
by that row: the SRAM with its halos (164 rows) and a band of rows along
each tile row for the routes past the SRAMs. The tiles, their orientations
and the channels stay as they were; the derivation is in the implementation
plan's floorplan section.

Attempts
--------

Each was judged at global route from the congestion report, the picture and
the worst paths, before detailed routing.

===== ============================================ ============== ==========================================
Try   Change                                       Overflow, GRT  What decided the next step
===== ============================================ ============== ==========================================
1     SRAMs level, 164 rows; each tile moved by    10 edges       landing-pin edges gone; the rest at the
      less than a gcell so that the gcell of its                  SRAMs' pin edges, and ``scan_in[2]`` and
      DAC landing pins is clear of the notch                      ``[3]`` 94 ps short of setup in func mode
      obstruction
2     6 rows along each tile row (176 rows)        2 edges        func setup still 45.5 ps short: chains 2
                                                                  and 3 start in column 1, 200 um from the
                                                                  pins, and the flow's merged mode timed
                                                                  ``scan_in`` only against the shift phases
3     routability-driven placement; the merged     1 edge         taken on to GDS; every project check
      mode takes the func budget of ``scan_in``                   passed but the scan case that names the
      against ``clk`` where a chain starts on it                  chains ``ring_clk`` breaks
4     as 3, on the tile's models from sign-off's   3 edges after  the three edges lie at the north band,
      extraction (release 1.0's)                   repair         beside the SRAMs' upper halves
5     8 rows along each tile row (180 rows)        none           final database, checks and partial
                                                                  sign-off below
===== ============================================ ============== ==========================================

Tries 1 to 3 ran on the tile's earlier models, and 4 and 5 on release
1.0's. In try 1 we first confirmed on release 1.0's database that the 14
overflowed edges lay in gcells of landing pins that the notch's M4
obstruction covered to 58% and 63%, so that global routing counted no track
there. The SRAMs also move outward by up to 0.34 um so that no M5 strap
grazes the end of a supply pin (which left 55 single cuts that the DEF does
not define), and each notch is held 0.5 um deeper on M7 while the grid is
built (28 M7 spacing markers in the router's check before).

Results
-------

.. image:: ppg_top_spine.png
   :width: 640

The routed top of try 5, fill hidden: each column's SRAMs level in the
spine, the sequencers and distribution between them, and the register node
and ring master at the west end (commit 4f0b3ff, ``make top-final``).

The final layout of try 5 against release 1.0. The flow of commit 4f0b3ff
rebuilds it with the same DEF as the clone in which the runs of try 5 were
made. The partial sign-off runs are named; no whole sign-off of the new top
has run yet.

============================== ========================== ========================== =============================
Figure                         Release 1.0 (3a402dd)      Try 5                      Run of try 5
============================== ========================== ========================== =============================
Die                            555.36 x 208.68 um,        555.36 x 182.76 um,        ``make check-top-area``
                               115,892.5 um2              101,497.6 um2
Spine                          74.52 um, 32,473 um2 of    48.89 um, 18,211 um2 of    ``make check-top-area``
                               rows, 7.8% filled          rows, 14.0% filled
Core area (sign-off's)         41,223 um2                 26,884 um2                 ppg_top (whole run)
Routed wire length             199,969 um                 196,143 um                 ppg_top (whole run)
Overflow at global route       14 edges                   none                       top flow
Top's placed cells             18,442                     18,853                     top flow
Top setup, hold (SS, FF)       +45.7 ps, +15.1 ps         +87.2 ps, +15.1 ps         r11_slack
Flat setup; hold func, shift   +16.8 ps; +12.2, +5.7 ps   +25.7 ps; +12.2, +12.2 ps  ``make check-flat``
Top power, functional (TT)     161.2 mW (est.)            161.2 mW (est.)            r11_power
Drop, functional, VDD / VSS    1.233% / 1.256%            1.278% / 1.471%            r11_power
Drop, shift, VDD / VSS         0.652% / 0.614%            0.651% / 0.704%            r11_shift_power
Both levels at 1.25 x power,   1.765% / 1.782%            1.821% / 2.052%            ``scripts/drop_budget.py``
functional VDD / VSS
Both levels at 1.25 x power,   0.838% / 0.791%            0.837% / 0.904%            ``scripts/drop_budget.py``
shift VDD / VSS
SLVT, hold buffers (top)       9.6%, 0.99%                7.1%, 1.21%                ``make check-cells``
============================== ========================== ========================== =============================

The drop rises at VSS because the spine's M8 and M9 mesh has a third less
height to spread the SRAMs' current, and the worst VSS point moved to an
SRAM (``u_sram4``). Both levels stay within 3% at 1.25 times each workload.

Checks of try 5 that passed: the floorplan check (channels 10.82, 10.87 and
10.92 um), the DAC landing pins (594 items), the bumps against the sign-off
configuration (11 columns of 4 at 50 um), the cell shares, flat timing in
every mode at SS and FF, and scan shift through every chain with its cases.
The ring_clk case of the scan check expected chains 0 1 4 5 6 7 to break,
and chains 4 5 6 7 broke: the chains that hold ``ring_clk`` registers are
the tiles' 6 and 7 and those to which the stitching by location gives the
register node's and ring master's registers, 12 each in chains 4 and 5 of
the new placement. The expectation follows the traced chains.

``make handoff check-views check-cases-views`` on commit 480b77a's build
(7 min 17 s) wrote the 38 views of the new top and read them back: the
abstract matches the layout (555.36 x 182.76 um, 575 signal pins, 72
blockages kept free), and the top's 2284 port arcs a corner lie within
+0.03 ps (optimistic) and 1.22 ps (pessimistic) of flat timing at SS, TT
and FF, ``scan_en`` within 45.03 ps. The five bad views fail.

A whole sign-off of the new top (run ``ppg_top`` on the build of commit
480b77a, 66 min on 6 threads) passed 27 checks, drc, lvs, routing,
parasitics, electrical, slack, gatesim, power and ir among them, with the
control mutants open as in release 1.0. It failed two more:

- crossings: the stitching by location now ends chain 4's top segment on
  ``u_ring_master.host_in_ready``, a ``ring_clk`` register, so the lockup
  latch of that chain takes it in func and capture, and the crossing entry
  for the lockup latches named only the registers that ended the segments
  before. The entry now names it too, with the same reason (scan path only),
  and crossings passes (run r11_record).
- record: its die, core, cell area, setup and hold figures were release
  1.0's. Run r11_record (crossings, placement, slack, exceptions and
  constrained, with ``--record``) renewed them in ``runs/signoff.csv``; the
  other figures agreed within 2% in the whole run.

Release 1.1 (commit f085bc4) then ran ``make signoff RELEASE=1`` and ``make
handoff check-views check-cases-views`` on a clean checkout: the top gave
SIGNOFF OPEN at its ordinary run, with crossings passing, and SIGNOFF FAIL
at its release run, on the control mutants alone, with the figures of the
table above (README, section "Release 1.0 against release 1.1"). The
locked die-area goal (115,900 um2) is unchanged.
