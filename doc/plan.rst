Hornell-PPG implementation plan
===============================

Hornell-PPG makes the sample streams of an eight-lane PAM4 pattern generator.
Each lane tile (``ppg_tile``) takes PAM4 symbols, moves them onto the DAC sample
grid with a Farrow interpolator whose fractional delay carries the injected
jitter, and sends eight 8-bit samples per core cycle to the lane's DAC
serializer. The top (``ppg_top``) holds one pattern SRAM and one sequencer per
lane, the register ring master, and the reset, start and scan distribution.
The process is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.
A 1.1 GHz speed grade of the same design, with the same RTL, outlines, pins
and bumps, runs the core clock at 0.908 ns (at most 0.909 ns) and so gives
8.8 GS/s per lane at up to 4.4 GBd.

This document is the specification. Ports and registers are in the interface
specification (Hornell-PPG interface specification). Figures marked as
estimates rest on the SRAM's typical-only abstract model.

Levels and sizes
----------------

=========== ============= ============================ ==========================
Level       Module        Placed as                    Planned cells
=========== ============= ============================ ==========================
Lane tile   ``ppg_tile``  hardened, ``u_lane0`` to 7   24,000
Top         ``ppg_top``   the design                   12,000 own, 8 tiles, 8 SRAMs
=========== ============= ============================ ==========================

The tile has one sizing parameter, ``ORDER`` (interpolator order, 2 to 5). Its
default value is the order in use, so the top instantiates the tile with no
override. The first synthesis of the tile at SS, before scan, gave 21,520 cells
at quadratic, 27,901 at cubic, 36,031 at quartic and 43,065 at quintic.
Quadratic lies nearest the planned 24,000, so ``ORDER`` is 2.

Clocks, resets and modes
------------------------

=================== ========== ========= ========================================
Clock               Period     Modes     Notes
=================== ========== ========= ========================================
``clk``             1.000 ns   all       core clock; 0.908 ns in the 1.1 GHz
                                         speed grade
``ring_clk``        10.0 ns    all       asynchronous to ``clk``
``scan_clk0..3``    10.0 ns    shift     rising edges at 0, 2.5, 5.0 and 7.5 ns
=================== ========== ========= ========================================

========== ============= =========== =============================================
Mode       ``scan_mode`` ``scan_en`` Clocks on the registers
========== ============= =========== =============================================
func       0             0           ``clk`` and ``ring_clk``
capture    1             0           ``clk`` and ``ring_clk``, capture at speed
shift      1             1           each register on its chain's shift phase
========== ============= =========== =============================================

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and
``ring_rst_n`` to ``ring_clk``, and each arrives already synchronous to its
clock. The top passes ``rst_n`` through two register stages to every lane, so
all lanes leave reset in the same cycle. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in every mode, with 5% OCV derates on cells and nets and 10% on
the SRAM.

Data flow
---------

The pattern path is SRAM, sequencer, symbol port, tile store, tap select, Farrow
interpolator and DAC port. The timing accumulator gives each sample its
position in the symbol stream, and the jitter sources add a displacement to it.

Numbers below are integers unless a format is given. ``Uq.f`` is unsigned with
``q`` integer and ``f`` fraction bits, ``Sq.f`` is two's complement. ``>>>`` is
an arithmetic right shift, which rounds towards minus infinity.

Symbols and levels
~~~~~~~~~~~~~~~~~~

A symbol is a 2-bit value 0 to 3. The tile maps symbol ``v`` to the 8-bit signed
level ``LEVEL[v]`` from the LEVELS register (reset levels -96, -32, +32, +96).
Samples leave as 8-bit two's complement values.

Stream start and the symbol port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane starts when its sequencer sends a start command (``sym_sync`` high with
``sym_valid`` low and ``sym_data`` = 8'h01). Timeline cycle 0 of the tile is
the 11th cycle after the cycle in which the command is on the port, in both
source modes. The tile clears its stream state (stream index, accumulator
phase, slip offset, slip count, jitter source states, PRBS state when the PRBS
is selected) and begins to grant groups. A stop command (``sym_data`` = 8'h00)
returns the tile to idle, where it grants nothing and drives zero samples and
markers.

The stream is numbered from symbol 0, the first symbol of the first group
received after the start. A group is four symbols, with symbol ``4g+i`` in
``sym_data[2i+1:2i]``. The tile grants group ``g`` by a one-cycle pulse on
``sym_credit``, one group at most per cycle, and the sequencer returns the group
on ``sym_valid`` exactly four cycles after the pulse. ``sym_sync`` with
``sym_valid`` marks a group that holds the pattern's first symbol.

The tile accepts only the group that arrives exactly four cycles after a
credit. Any other group while the lane runs is dropped and sets STATUS.overrun.
The sequencer discards the groups still in its pipeline when it sends a start,
so a restart never leaves a stray group. Taps that reach before stream symbol 0
read whatever the store held before the start, so the samples whose taps reach
there (the first one to four cycles after a start, more with a negative
displacement) are not defined.

Timing accumulator
~~~~~~~~~~~~~~~~~~

The STEP register ``step`` (U3.24, in UI per core cycle) is the symbol rate
divided by the core clock's frequency, from 0.5 (0.625 at quintic) to 4.0. The effective step of
sample cycle ``k`` is ``s(k) = step - spread(k)``, where ``spread`` is the
triangular down-spread below. The phase ``Phi`` (24 fraction bits) starts at 0
and advances once per sample cycle::

    Phi(0) = 0
    Phi(k+1) = Phi(k) + s(k)

``P(k) = floor(Phi(k))`` is the pointer. Sample ``j`` (0 to 7, 0 the earliest)
of cycle ``k`` lies at::

    x_j(k) = Phi(k) + floor(j * s(k) / 8) * 2^-24 + D(k) + S(k)

where ``D`` is the jitter displacement and ``S`` the slip offset, a whole number
of symbols. A positive displacement moves the sample towards later symbols.
``b_j = floor(x_j)`` is the sample's base symbol and ``mu_j`` the top eight
fraction bits of ``x_j`` (U0.8).

The accumulator update and the pointer advance driven by its registered carry
are single-cycle loops. The step, spread and displacement enter them as one
registered operand each, computed ahead in pipelined logic.

Credits and look-ahead
~~~~~~~~~~~~~~~~~~~~~~

The tile grants group ``g`` in the timeline cycle ``c_g``, the first cycle in
which the nominal position of the cycle's last sample reaches the group's first
symbol::

    c_g = first c with Phi(c) + 7 * s(c) / 8 >= 4g

This is also the sample cycle that holds the first sample of symbol ``4g`` at
zero displacement. The group reaches the store seven cycles after its grant,
and the tap select for sample cycle ``k`` runs fifteen cycles after timeline
cycle ``k``, so every group is in the store eight cycles ahead of its first
use at every rate. At zero displacement the pointer runs eight cycles behind
the newest symbol in the store (8 x step symbols, 32 to 35 at 4 GBd).

Store, window and slips
~~~~~~~~~~~~~~~~~~~~~~~

The store has 128 entries of one symbol, addressed by stream index modulo 128.
The window is the 64 symbols from ``P - Hb`` to ``P + Hf``, with::

    s_min = step - spread_max            (spread_max = 0 while SSC is off)
    Hf    = floor(8.875 * s_min) - 1
    Hb    = 63 - Hf

Every symbol in the window is in the store. The window needs 64 entries and
the largest span that the store holds at once is 70 symbols (at 4 GBd), so 128
is the nearest power of two, which lets the stream index address the store
directly.

Sample ``j`` uses the taps ``b_j + T`` to ``b_j + T + ORDER``, with
``T = -floor(ORDER/2)``. In each cycle the tile tests the first tap of sample 0
and the last tap of sample 7, after adding the slip offset:

- If the last tap lies beyond ``P + Hf``, the slip offset falls by one (the
  output repeats a symbol).
- Otherwise, if the first tap lies before ``P - Hb``, the slip offset rises by
  one (the output drops a symbol).

The new slip offset applies to the samples of this cycle and of every later
one, so a displacement that stays one UI too far costs one slip and no more.
The spacing between the pointer and the newest symbol is unchanged by a slip,
and so is the accumulator's fraction. Each slip adds one to SLIP_COUNT
(saturating at 65,535), including slips of sample cycles that a stop keeps off
the port, and raises ``dac_marker[1]`` for the cycle's samples. If the taps
still lie outside the window after the slip, which needs a displacement change
of more than one UI in a cycle at the window's edge, the cycle's eight samples
are moved back inside the window by the excess without changing the slip
offset, and STATUS.clamp is set. The slip of a clamp cycle still happens and is
counted.

The displacement range without slips follows from the tap reach
(``R_f = ORDER - floor(ORDER/2)`` forward, ``floor(ORDER/2)`` back) and the
spread of the eight samples (7 x step / 8):

====== ======= ============== ================= ==================
Rate   step    Hf, Hb         forward (cubic)   backward (cubic)
====== ======= ============== ================= ==================
4 GBd  4.0     34, 29         +28.5 UI          -28.0 UI
2 GBd  2.0     16, 47         +12.25 UI         -46.0 UI
1 GBd  1.0     7, 56          +4.125 UI         -55.0 UI
0.5    0.5     3, 60          +0.56 UI          -59.0 UI
====== ======= ============== ================= ==================

The forward limit is ``Hf - R_f - 7 x step / 8`` (exclusive) and the backward
limit ``floor(ORDER/2) - Hb``. These hold for any fraction of the phase. At a
whole-number step the fraction stays at its start value of 0, so the taps
reach one UI less far and the forward limit is one UI higher (29.5 UI at
4 GBd).
The lowest step is the one at which the window still holds the forward taps of
the last sample at zero displacement (``Hf >= R_f + 1``): 0.338 at quadratic,
0.4507 at cubic and quartic and 0.5634 at quintic, which we round to 0.5 for
orders 2 to 4 and 0.625 for quintic. The spread at full SSC depth keeps
``s_min`` above these. STEP writes below this,
or above 4.0, are refused.

Jitter sources
~~~~~~~~~~~~~~

All displacements are in units of 2^-16 UI. Amplitude registers are U6.10 UI.
Each source steps once per sample cycle and starts from its initial state at
every start and whenever it is enabled. The displacement is::

    D(k) = (SJ enabled ? sj(k) : 0) + (RJ enabled ? rj(k) : 0) + (BUJ enabled ? buj(k) : 0)

so a source that is switched off leaves no offset behind. Each source has its
own clock gate, which is closed while the source is off and open while
``rst_n`` is asserted.

Sinusoidal (SJ). A 24-bit phase ``p(k) = k * SJ_FREQUENCY mod 2^24``. The
quadrant is ``p[23:22]`` and the table index ``i = p[21:16]``. The quarter-wave
table holds ``Q[i] = round(4095 * sin(pi/2 * (i + 0.5) / 64))`` for i = 0 to
63. The wave ``w`` is ``Q[i]``, ``Q[63-i]``, ``-Q[i]``, ``-Q[63-i]`` in
quadrants 0 to 3, and ``sj(k) = (w * SJ_AMPLITUDE) >>> 6``.

Random (RJ). Four Fibonacci LFSRs with the polynomials x^17+x^14+1,
x^23+x^18+1, x^25+x^22+1 and x^29+x^27+1, each seeded with all ones. An LFSR of
length ``n`` and middle tap ``m`` makes the bit ``r[n-1] ^ r[m-1]`` and shifts
it in at bit 0. Each advances eight bits per cycle, and its low byte ``r[7:0]``
after the eight steps of cycle ``k`` is a signed value ``u``. The sum of the
four is ``sum`` (-512 to 508), and ``rj(k) = (sum * RJ_AMPLITUDE) >>> 3``. The
sum's standard deviation is 0.289 of full scale.

Bounded uncorrelated (BUJ). A PRBS11 (x^11+x^9+1, seeded with all ones, one bit
``b(k)`` per cycle) drives a first-order low-pass filter::

    y(0) = 0
    y(k+1) = y(k) + ((a(k) - y(k)) >>> BUJ_FILTER)     a(k) = b(k) ? 32767 : -32768
    buj(k) = (y(k) * BUJ_AMPLITUDE) >>> 9

Triangular down-spread (SSC). A 21-bit phase ``q(k) = k * SSC_RATE mod 2^21``
gives the triangle ``t = q[20] ? ~q[19:8] : q[19:8]`` (0 to 4095). Then::

    depth(k)  = (t * SSC_DEPTH) >> 12             (U0.16 of the step)
    spread(k) = (step * depth(k)) >> 16           (U3.24)
    spread_max = (step * ((4095 * SSC_DEPTH) >> 12)) >> 16

SSC_DEPTH is 12 bits, so the spread is at most 6.25% of the step.

The SJ and SSC phases add their frequency or rate once per cycle, which equals
the products above while the setting is constant. The RJ value of sample cycle
``k`` uses the low bytes after the eight steps of cycle ``k``, so sample cycle 0
takes the first eight steps from the seeds. The BUJ bit ``b(k)`` is the bit made
at step ``k``.

PRBS generator
~~~~~~~~~~~~~~

With SOURCE.prbs set the store is written from the tile's own generator instead
of the symbol port, in the cycle of each grant, and ``sym_credit`` stays low.
The generator is a Fibonacci LFSR of the selected order (PRBS7, 9, 11, 13, 15,
20, 23 or 31) that makes eight bits per cycle:

======== ========================== ================================
Order    Polynomial                 New bit
======== ========================== ================================
7        x^7+x^6+1                  r[6]^r[5]
9        x^9+x^5+1                  r[8]^r[4]
11       x^11+x^9+1                 r[10]^r[8]
13       x^13+x^12+x^2+x+1          r[12]^r[11]^r[1]^r[0]
15       x^15+x^14+1                r[14]^r[13]
20       x^20+x^3+1                 r[19]^r[2]
23       x^23+x^18+1                r[22]^r[17]
31       x^31+x^28+1                r[30]^r[27]
======== ========================== ================================

Each new bit is shifted in at bit 0. The eight bits of a group, in the order
made, form four bit pairs, and each pair (first bit as MSB) is Gray-decoded to
a symbol: 00 to 0, 01 to 1, 11 to 2, 10 to 3. The generator loads
``PRBS_SEED[order-1:0]`` at each start (all ones where that is zero) and its
clock gate is closed unless the PRBS is selected. It makes one group per grant,
written to the store three cycles after the grant, so the look-ahead in PRBS
mode is twelve cycles.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Sample ``j`` has the ``ORDER+1`` tap levels ``x_0`` to ``x_ORDER`` (the levels
of symbols ``b_j + T`` to ``b_j + T + ORDER``). The branch sums use the
Lagrange matrix of the order, quantized to eight fraction bits
(``M = round(256 * Lagrange)``, ties away from zero)::

    c_k = sum_i M[k][i] * x_i                    (k = 0 to ORDER, units 2^-8)

====== ==========================================================
ORDER  M[k][i], rows k = 0 to ORDER, columns i = 0 to ORDER
====== ==========================================================
2      [0 256 0] [-128 0 128] [128 -256 128]
3      [0 256 0 0] [-85 -128 256 -43] [128 -256 128 0] [-43 128 -128 43]
4      [0 0 256 0 0] [21 -171 0 171 -21] [-11 171 -320 171 -11] [-21 43 0 -43 21] [11 -43 64 -43 11]
5      [0 0 256 0 0 0] [13 -128 -85 256 -64 9] [-11 171 -320 171 -11 0] [-11 -11 107 -149 75 -11] [11 -43 64 -43 11 0] [-2 11 -21 21 -11 2]
====== ==========================================================

The powers of ``mu`` are truncated to U0.8: ``m_1 = mu``,
``m_k = (m_(k-1) * mu) >> 8``. The sample is::

    acc = c_0 + sum over k = 1 to ORDER of ((c_k * m_k) >>> 8)
    y   = saturate to -128..127 of ((acc + 128) >>> 8)

``c_k`` fits 18 bits and ``acc`` 20 bits at every order. Each lane evaluates the
terms in parallel, so the polynomial takes three cycles at any order and the
throughput is eight samples per cycle.

Markers
~~~~~~~

``dac_marker[0]`` is high for the cycle that holds the first sample of the
first symbol of a marked group at zero displacement (sample cycle ``c_g``). In
PRBS mode group 0 is marked. ``dac_marker[1]`` is high for a cycle whose slip
offset changed. For a pattern length that is not a multiple of four, the
marked group's first symbol can lie up to three symbols before the pattern's
first symbol.

Configuration while a lane runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SOURCE, the PRBS order and the seed are taken at start. STEP, SSC_RATE,
SSC_DEPTH and the SSC enable are written while the lane is stopped: a change
while it runs takes effect within a few cycles, but groups already granted
follow the old step, so the samples are not defined until the next start. The
jitter amplitudes, SJ frequency, BUJ filter, the other enables and LEVELS may
change while the lane runs, at a cycle that the ring does not fix. Counted from
the edge at which the core copy takes a value, LEVELS reach the DAC port 6
cycles later and the jitter settings 28 to 31 cycles later. An update of
several registers at once mixes them for that long: the reload after a ring
reset under a playing lane gives 22 sample cycles of new levels with the old
displacement.

Pipeline and latency
--------------------

=============================================== ======
Stage                                           Cycles
=============================================== ======
SRAM read, sequencer word register, symbol out   3
Tile input register and store write              2
Look-ahead                                       8
Tap select, level map, branch sums               3
Polynomial terms, partial sums, final sum        3
Saturation and DAC port register                 1
Total, at every order and rate                   20
=============================================== ======

The latency runs from the cycle in which the sequencer presents a word's read
to the SRAM to the cycle in which the first sample of that word's first symbol
is on the DAC port, at zero displacement. It is 20 cycles for every word read,
at every rate and order, on every lane, because the grant rule ties each
group's read to its first sample. The limit is 25. Word 0 is read once per
start (see the sequencer), so later passes have no read of it.

Sequencer
---------

Each lane's sequencer plays its pattern from SRAM word 0. The pattern length
``L`` is 4 to 8,192 symbols, and symbol ``n`` of the pattern is bits
``[2(n mod 32)+1 : 2(n mod 32)]`` of word ``n / 32``. On each credit the
sequencer issues the next group, pattern positions ``o`` to ``o+3`` modulo
``L``, and advances ``o`` by four modulo ``L``.

A group spans at most two words, or three where it wraps. The sequencer keeps
word 0 in a register of its own, loaded by the first read of each start, and
the word of the previous group's last symbol, so every group needs at most one
new read. The read happens in the cycle of issue, and the group is on the
symbol port three cycles later. A ring load to word 0 while the lane runs
therefore takes effect at the next start.

The SRAM is single-port. A sequencer read and a ring load that meet in one
cycle are resolved in favour of the read, and the load is written in the next
cycle without a read. A read in the same cycle as a pending load to the same
address returns the old word.

Register ring
-------------

The ring is byte-wide on ``ring_clk``. It leaves the ring master, passes the
tiles in the order 0, 1, 2, 3, 7, 6, 5, 4 and the top's node, and returns to the
master. Every node delays each byte by one ``ring_clk`` cycle. A frame is seven
bytes:

====== =================================================================
Byte   Contents
====== =================================================================
0      [7:4] hop count, [3] read, [2:0] zero
1      register address
2 to 5 data, least significant byte first
6      status: [0] done, [1] refused, [2] no such register
====== =================================================================

A node whose incoming hop count is 0 takes the frame and forwards hop count 15.
Other nodes forward hop counts 1 to 14 decremented and leave 15 as it is. Hop
count ``h`` therefore addresses the node at ring position ``h``: lanes 0, 1, 2,
3, 7, 6, 5, 4 at positions 0 to 7 and the top at 8. The taking node performs a
write when byte 5 arrives, replaces the data bytes of a read with the register,
and ORs its result into the status byte. Writes therefore take effect in the
order issued, and the top's node, last on the ring, sees a start only after
every earlier write has passed its tile.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each node keeps its configuration in ``ring_clk`` registers (the held copy) and
the core's copy in ``clk`` registers. A write updates the held copy and flips a
request toggle. The core side synchronizes the toggle in two stages, and on
each change loads every core copy from the held copies, which stay unchanged
until the core's acknowledge toggle has returned. Status goes the other way:
the core side loads a snapshot whenever the ring side's acknowledge of the last
one has returned, and the ring side reads the snapshot on its toggle. No
multi-bit value crosses through a synchronizer.

A core register access is refused while the core side is in reset or has not
yet reloaded after it. So is a write while the previous transfer is
unacknowledged, and a LOAD_COMMAND while a load is pending. The ring side sees
a core reset through the synchronized loaded flag, three ``ring_clk`` cycles
after ``rst_n`` reaches the node (four where the synchronizer resolves late),
and a core access that arrives in that time is still answered done. The core
side keeps its request through the reset and performs it once the reset ends,
before the reload.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ======================================= ==================================
Event                       Cleared                                 Kept
=========================== ======================================= ==================================
``rst_n`` alone             stream state, sequencers, status        held copies, core copies, store
                                                                    and SRAM contents, transfers
                                                                    answered done, which take effect
                                                                    after the reset
``ring_rst_n`` alone        held copies, frames in flight,          core state and stream, until the
                            load buffer                             reload below
After either reset ends     nothing; every node reloads all core    every held copy, which the core
                            copies from the held copies before it   copies take again; one-shot
                            accepts a core access, at most 16       commands (start, stop, load) are
                            ``ring_clk`` cycles after the release   never replayed
=========================== ======================================= ==================================

While ``rst_n`` alone is asserted, the core side's edge register holds, so a
request that arrives during the reset waits there and is performed once the
reset ends. While both resets are asserted it follows its synchronized toggle,
which gives it a value at power-up, and a request still waiting is dropped.
Neither reset alone replays or invents a transfer. Because the core copies are
kept, a lane started in the first cycles after ``rst_n`` plays the held
configuration before the reload repeats it. While ``rst_n`` is asserted the
tile grants nothing, ignores the symbol port and drives zero samples, and
``host_in_ready`` is low from the end of the frame in progress. While
``ring_rst_n`` is asserted every ring output is low and ring input is ignored.
After a ring reset alone the core copies take the reset values by the reload,
so readback and behaviour always agree.

Behaviour by mode
-----------------

In ``func`` and ``capture`` the design runs as above. In ``capture`` the chip's
clock controller supplies the launch and capture pulses on ``clk`` and
``ring_clk``. In ``shift`` every register shifts on its chain's phase, clock
gates are open through their test enable (``scan_en``), and the SRAM inputs are
held quiet (chip enable low).

Scan
----

Every register of a tile is in one of eight chains balanced within 5%. Chains
``2p`` and ``2p+1`` shift on ``scan_clkp``. Registers are in four clock groups,
each with its own ``ppg_clock_mux`` for ``clk`` and one for ``ring_clk`` at the
clock entry, so a shift edge clocks about a quarter of the tile. In ``func`` and
``capture`` the four ``clk`` groups form one balanced tree.

Top chain ``k`` enters at ``scan_in[k]``, passes the top's own segment ``k``, a
lockup latch, then chain ``k`` of every tile in ring order, and leaves at
``scan_out[k]`` from one more top scan register of its own phase by the pin.
Every tile chain ends in a lockup latch of its phase, which opens while the
phase is low, so shift data between tile and top has half a shift period of
hold margin.

The clock muxes switch only while their inputs are low. The test protocol
therefore changes ``scan_en`` only with all four shift clocks, ``clk`` and
``ring_clk`` parked low for a shift period, and the clock controller supplies
the capture pulses on ``clk`` and ``ring_clk``.

Timing budgets
--------------

============================================ ================ ===========================================
Ports                                        Modes            Budget, in and out
============================================ ================ ===========================================
``dac*``                                     func, capture    output delay 0.4 ns after the mean clock
                                                              arrival (serializer adjacent)
``host_*``, top resets, tester port          all              50% of the port's clock period
tile ``sym_*``, ``rst_n``                    func, capture    50% of the ``clk`` period each side of the
                                                              edge (0.5 ns at 1.0 GHz)
tile ``ring_*``, ``ring_rst_n``              func, capture    75% of the ``ring_clk`` period each side
                                                              (7.5 ns)
tile ``scan_in``, ``scan_out``               func, capture    in 50% to 80% of the ``clk`` period, out
                                                              10%
tile ``scan_in``, ``scan_out``               shift            in 50% to 80% of the shift period, out 30%
tile functional ports                        shift            1.25 ns against each of the four phases
============================================ ================ ===========================================

The tile's budgets are derived from the hops across the top, as shares of
the period of each port's clock, so that a speed grade keeps them. Only the
DAC port's budget is absolute, since it belongs to the serializer.

- The symbol port is register to register across the edge, with the
  sequencer's output register beside the tile's input register. Each side
  takes half the period, the top's half including its wire.
- A ring hop runs from one tile's output register through the top's wires to
  the next tile's input register, up to a tile width away. Each tile keeps a
  quarter of the 10 ns period and the wire has the rest.
- A scan hop leaves through a lockup latch that opens at the falling edge of
  its phase, so it has half the shift period to the next rising edge: 20% of
  the period in the sending tile, 10% on the top's wires and 20% in the
  receiving tile. Inputs arrive between 50% and 80% of the period and outputs
  owe 30%.
- In shift, a functional port may meet a register on any phase, and phases are
  2.5 ns apart, so each side takes half of that against every phase.
- In func and capture the next tile's first scan register takes its functional
  input, so ``scan_out`` needs only to settle within the period.

Floorplan
---------

The tile is an L in a 2:1 box with the spine edge at the bottom and the notch, a
quarter of the box, at the top right. The notch holds no cell, wire or supply
shape of the tile and contains the lane's DAC serializer. Utilization is 58% of
the L in the routed tile. The first estimate was a 144 x 72 um box with a
72 x 36 um notch. The flow sizes the L from the synthesized netlist: the cell
area with every flop counted as its scan twin, plus 12% for the clock tree,
timing repair and hold buffers, divided by 0.58. The box is 2:1 and the notch
its top right quarter, so the L is 3/8 of the box width squared; the row
count is rounded up to an even number so that the notch starts on a row
boundary.

- Symbol, ring, scan, clock and reset pins are in the middle of the bottom edge.
- The store, timing accumulator and jitter sources sit in the lower left
  quarter, at the inner corner of the L.
- Farrow lanes 0 to 3 fill the upper left arm and leave on the notch's left
  edge. Lanes 4 to 7 fill the lower right arm and leave on the notch's bottom
  edge.
- The ring node lies along the bottom edge.

The top places the tiles in two rows of four about a horizontal spine. Lanes 0
to 3 form the north row, west to east, in orientations R0, MY, R0, MY, so every
spine edge faces south. Lanes 4 to 7 form the south row in MX, R180, MX, R180.
The notches of lanes 0 and 1, 2 and 3 and so on face each other, and the plain
channels between tiles are at most 12 um. Each column's part of the spine holds
its two SRAMs and sequencers, with the SRAM pins (west edge, M4) facing their
sequencer. The first estimate of the die is 632 x 224 um. Tiles route on M1 to
M6 and the top on M1 to M7, with M8 and M9 for power only.

The spine is sized by its SRAMs. Each column's two SRAMs stand level, lane N's
east of the column's middle in R0 and lane N+4's west of it in MY, with their
pin edges 15.36 um either side of the middle. The gap between them lies under
the tiles' symbol, ring and scan pins (13.44 um either side of the middle)
and holds the column's two sequencers, its distribution and its clock mux.
The spine's height follows from three figures:

- The SRAM row. The SRAM is 42.00 um tall and its halo 1.08 um above and
  below, so the row takes 44.16 um, or 164 rows of 0.27 um.
- The logic. The top's own cells are about 2,540 um2, 470 to 590 um2 in each
  column and 320 um2 more at the west end for the register node and the ring
  master. Each column's gap holds about 1,190 um2 of rows beside the SRAMs,
  so the logic needs no rows beyond the SRAM row.
- The routes past the SRAMs. An SRAM closes M1 to M4 over its 16.72 um, so
  only M6 crosses it horizontally, and up to 341 nets have pins on both
  sides of one SRAM. Over 42 um M6 gives about 430 usable tracks after the
  routing adjustment and the straps. A band of rows along each tile row
  gives the register node's broadcast and the ring and scan hops their way
  past the SRAMs by the tiles' pins. Six rows a band left three gcell edges
  over capacity at the north band after timing repair. Eight rows a band
  leave none.

The spine is therefore 164 + 2 x 8 = 180 rows, 48.60 um. Each tile moves by
less than one gcell along the pin grid, so that the gcell holding its DAC
landing pins is clear of the notch's obstruction. With the landing pins in a
gcell that the obstruction mostly covers, global routing counts no track
there, which overflowed 14 edges at the outer notch ends of the previous
floorplan.

Each of the top's DAC ports is the serializer's landing pin, a pin of its own
just inside its tile's notch. It lies on the tile pin's layer and track
(M4 on the notch's upright edge, M5 on its level edge), from 0.864 to 0.984 um
beyond the notch edge, and a straight routed wire of about 1 um joins it to
the tile pin. On the pin's layer the notch is obstructed from 1.08 um beyond
its edge, and on every other layer up to M7 it is obstructed whole, so the
serializer has the rest of the notch. The pin table for the serializer is in
the integration notes.

The outlines, the tile's fixed from RTL freeze on and the top's from its spine above:

============ ========== =========== ============ ==========================================
Level        Width (um) Height (um) Area (um2)   Basis
============ ========== =========== ============ ==========================================
``ppg_tile`` 129.60     64.80       8,398.1      L of 6,298.6 um2 at 58% planned utilization
                                                 (57.1% routed)
``ppg_top``  555.36     182.76      101,497.6    the top's floorplan: four tile widths, three
                                                 channels of 10.8 to 10.9 um, two tile heights
                                                 and a 180-row spine
============ ========== =========== ============ ==========================================

Power
-----

Bumps sit at 50 um pitch over the die, alternating VDD and VSS. The tile's grid
is M1 and M2 rails with M5 and M6 straps, and its power pins are its M6 straps.
The top has M7 straps onto the tiles' M6 pins and M8 and M9 meshes fed at the
bumps. The bumps form 11 columns of 4 at 50 um pitch, centred on the die, the
columns alternating VDD and VSS. M9 runs under each column as two 2 um
straps, and M8 carries each net at 2 um every 6 um. The limit of 3% static drop at 1.25 times each mode's peak power is 2.4%
at the peak itself. We give 0.4% to the tile (from its M6 pins) and 2.0% to the
top (from the bumps to the tile pins and the top's own cells). The functional
peak is PRBS31 at 4 GBd with all four jitter sources at full amplitude, and the
shift peak is random data on every chain on all four phases. The SRAM is taken
as 3 mW (estimate).
