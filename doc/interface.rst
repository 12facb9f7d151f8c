Hornell-PPG interface specification
===================================

This is what a user sees at the ports and registers of the lane tile and the
top. Behaviour behind it is in the Hornell-PPG implementation plan. All ports
are active high unless the name ends in ``_n``.

Tile ports
----------

===================== ====== ======== ===================================================
Port                  Dir    Clock    Function
===================== ====== ======== ===================================================
``clk``               in              core clock, 1.0 GHz
``ring_clk``          in              ring clock, 100 MHz, asynchronous to ``clk``
``scan_clk0..3``      in              shift clocks, one per phase
``rst_n``             in     clk      synchronous core reset
``ring_rst_n``        in     ring_clk synchronous ring reset
``sym_data[7:0]``     in     clk      four symbols, symbol ``i`` in bits ``2i+1:2i``; a
                                      command when ``sym_valid`` is low
``sym_valid``         in     clk      a group is on ``sym_data``
``sym_sync``          in     clk      with ``sym_valid``: the group holds the pattern's
                                      first symbol; without it: a command
``sym_credit``        out    clk      one group granted, a one-cycle pulse
``ring_in_data[7:0]`` in     ring_clk frame byte
``ring_in_valid``     in     ring_clk a byte is on ``ring_in_data``
``ring_in_frame``     in     ring_clk the byte is byte 0 of a frame
``ring_out_*``        out    ring_clk the same three, one ``ring_clk`` cycle later
``scan_mode``         in              test mode, static in each mode
``scan_en``           in              shift enable
``scan_in[7:0]``      in     phase    chain inputs, chain ``k`` on ``scan_clk(k/2)``
``scan_out[7:0]``     out    phase    chain outputs, each from a lockup latch
``dac_data[63:0]``    out    clk      eight samples, sample 0 (the earliest) in bits 7:0
``dac_marker[1:0]``   out    clk      [0] pattern trigger, [1] slip
===================== ====== ======== ===================================================

Symbol port
~~~~~~~~~~~

The tile pulses ``sym_credit`` for one cycle for each group that it grants, at
most one a cycle, and takes the group that arrives on ``sym_valid`` exactly
four cycles later. Groups are numbered in the order received after a start.

============================= ==================================================
``sym_valid``, ``sym_sync``   Meaning
============================= ==================================================
1, 0                          a group
1, 1                          a group that holds the pattern's first symbol
0, 1                          command in ``sym_data``: 8'h01 start, 8'h00 stop,
                              other values ignored
0, 0                          idle
============================= ==================================================

The tile acts on a command two cycles after it is on the port, so a credit in
the command's cycle or the two cycles after it still belongs to the old stream
and the sequencer ignores it. The first grant of the new stream comes 11 cycles
after the command. Only the group that arrives exactly four cycles after a
credit is taken; any other group while the lane runs is dropped and sets
STATUS.overrun. While ``rst_n`` is asserted, and in idle, the tile ignores the
port and ``sym_credit`` is low. A start in the same cycle as a slip decision
wins: the slip is discarded with the rest of the stream state.

DAC port
~~~~~~~~

``dac_data`` changes on every ``clk`` edge. Sample ``j`` of a cycle is in bits
``8j+7:8j`` as an 8-bit two's complement value. In idle and while ``rst_n`` is
asserted the samples and markers are zero. Counting the ``clk`` edge that first
samples ``rst_n`` low as edge 0, they are zero after edge 1 at the tile's
``rst_n`` and after edge 3 at the top's, which passes ``rst_n`` through two
more register stages. After a start from idle the port stays zero until the
stream's first sample cycle. After a stop command the port is zero from the
fourth cycle after the command is on the symbol port and carries the stream
until then. After a start while the lane plays, the samples before the new
stream's first trigger marker are not defined. The DAC serializer takes the
port with a budget of 0.4 ns after the clock.

Ring port
~~~~~~~~~

Frames are seven bytes, ``*_frame`` high with byte 0 and ``*_valid`` high with
every byte. Bytes may have gaps between them. Each node passes every byte on
one ``ring_clk`` cycle later.

====== =================================================================
Byte   Contents
====== =================================================================
0      [7:4] hop count, [3] read (1) or write (0), [2:0] zero
1      register address
2 to 5 data, least significant byte first
6      status: [0] done, [1] refused, [2] no such register; send as zero
====== =================================================================

A node takes a frame whose hop count is 0 on arrival and passes it on with hop
count 15. It passes hop counts 1 to 14 on decremented and 15 unchanged. The
taking node writes when byte 5 arrives, or replaces bytes 2 to 5 of a read
with the register's value, and ORs its result into byte 6. A frame that reaches
the master with status 0 was addressed to no node. A refused access returns
status 0x02 and an access to no register 0x04, both without the done bit, and
leave the data bytes as sent. Write-only registers read as zero.

Top ports
---------

The top has the clocks, resets and tester port of the tile (``scan_in[k]`` and
``scan_out[k]`` for top chain ``k``) and these:

======================== ====== ======== =============================================
Port                     Dir    Clock    Function
======================== ====== ======== =============================================
``host_in_data[7:0]``    in     ring_clk frame byte from the host
``host_in_valid``        in     ring_clk a byte is on ``host_in_data``
``host_in_frame``        in     ring_clk the byte is byte 0 of a frame
``host_in_ready``        out    ring_clk the master takes a byte when valid and ready
``host_out_data[7:0]``   out    ring_clk frame byte back from the ring
``host_out_valid``       out    ring_clk a byte is on ``host_out_data``
``host_out_frame``       out    ring_clk the byte is byte 0 of a frame
``dacN_data[63:0]``      out    clk      lane N's samples, N = 0 to 7
``dacN_marker[1:0]``     out    clk      lane N's markers
======================== ====== ======== =============================================

The master sends each byte taken on ``host_in`` onto the ring one ``ring_clk``
cycle later, and every byte that comes back from the ring's last node onto
``host_out`` one cycle after that. ``host_in_ready`` is low while
``ring_rst_n`` is asserted and, from the end of the frame in progress, while the
core domain is in reset (``rst_n`` synchronized into the ring domain) or has
not reloaded. A frame is taken whole or not at all.

Each ``dacN`` pin is a landing pin just inside its tile's notch, joined to the
tile's pin by a short routed wire and to nothing else in the top. The
integration notes list every pin's place.

Tile registers
--------------

Node positions are lane 0, 1, 2, 3 at 0 to 3 and lanes 7, 6, 5, 4 at 4 to 7.
Core registers (C) follow the rules for crossings and resets in the
implementation plan, and reads return the held copy. Status registers (S)
return the latest snapshot from the core, at most 100 ns old, and are refused
like core registers while the core is not ready. SLIP_COUNT and STATUS keep
their values after a stop until the next start. The SRAM is not cleared, so a
word that was never loaded holds no defined value. Unused bits
read as zero and are ignored on write.

======= ================= ==== ================================================ =============
Address Name              Kind Fields                                           Reset
======= ================= ==== ================================================ =============
0x00    SOURCE            C    [0] prbs: 1 takes symbols from the PRBS          0
                               generator; [6:4] order: 0 to 7 for PRBS7, 9, 11,
                               13, 15, 20, 23, 31
0x01    STEP              C    [26:0] U3.24 UI per cycle, 0.5 to 4.0 (0.625 to  0x4000000
                               4.0 at quintic); other values refused
0x02    LEVELS            C    [8v+7:8v] signed level of symbol v               0x6020E0A0
0x03    JITTER_ENABLE     C    [0] SJ, [1] RJ, [2] BUJ, [3] SSC                  0
0x04    SJ_FREQUENCY      C    [23:0] phase step per cycle, 2^-24 turn           0
0x05    SJ_AMPLITUDE      C    [15:0] U6.10 UI                                   0
0x06    RJ_AMPLITUDE      C    [15:0] U6.10 UI                                   0
0x07    BUJ_AMPLITUDE     C    [15:0] U6.10 UI                                   0
0x08    BUJ_FILTER        C    [2:0] filter shift 1 to 7; 0 refused              4
0x09    SSC_RATE          C    [15:0] triangle phase step, 2^-21 period          0
0x0A    SSC_DEPTH         C    [11:0] U0.16 of the step at the peak              0
0x0B    PRBS_SEED         C    [30:0] seed                                       0x7FFFFFFF
0x10    SLIP_COUNT        S    [15:0] slips since start, saturating              0
0x11    STATUS            S    [0] running, [1] overrun, [2] clamp; [1] and     0
                               [2] are cleared at start
0x1F    ORDER             R    [2:0] interpolator order                          ORDER
======= ================= ==== ================================================ =============

Kind R is a constant of the ring side. Writes to S and R registers, and to
addresses not listed, set status bit 2 and change nothing, also while the core
is in reset.

Top registers
-------------

The top's node is at ring position 8.

======= ================= ==== ================================================ =============
Address Name              Kind Fields                                           Reset
======= ================= ==== ================================================ =============
0x00    CONTROL           C    write only, one-shot: [0] start, [1] stop         0
0x01    LANE_ENABLE       C    [7:0] lanes that a start or stop reaches          0xFF
0x02    STATUS            S    [7:0] sequencer of lane N is playing              0
0x04    LOAD_DATA_LOW     H    [31:0] bits 31:0 of the word to load              0
0x05    LOAD_DATA_HIGH    H    [31:0] bits 63:32 of the word to load             0
0x06    LOAD_COMMAND      C    write only, one-shot: [7:0] word address,         0
                               [10:8] lane; loads the two LOAD_DATA registers
0x10+N  LENGTH_N          C    [13:0] pattern length of lane N in symbols,       8192
                               4 to 8192; other values refused
======= ================= ==== ================================================ =============

Kind H is held in the ring domain only. LENGTH_N is taken at start. A start
(CONTROL[0]) reaches every enabled lane's sequencer in the same ``clk`` cycle,
and each starts its tile. Each lane's first sample cycle is on its DAC port 38
``clk`` cycles after the cycle in which the top's node takes byte 5 of the
start, or 39 where the crossing into ``clk`` resolves one edge late, on every
lane alike. A start while a lane plays restarts it from pattern position 0. A
stop ends play and returns the tile to idle. Writes to LOAD_DATA or
LOAD_COMMAND while a load is pending are refused.

Requests that meet
------------------

============================================== ===================================================
Case                                           Outcome
============================================== ===================================================
Ring load and sequencer read on one SRAM in     The read goes first. The load is written in the
one cycle                                       next cycle in which the sequencer does not read,
                                                at most one cycle later. A read of the same address
                                                in the load's cycle returns the old word.
Two ring writes to one register                 They take effect in ring order. The core copy takes
                                                each value, because the second write is refused
                                                until the first is acknowledged (a few ``clk``
                                                cycles, less than one frame time).
A ring write while the core copy updates        Refused with status bit 1 until the transfer is
                                                acknowledged; the held copy is unchanged.
A ring access to a tile whose core is in reset  A core register access is refused (status bit 1)
                                                and changes nothing. One that arrives within three
                                                ``ring_clk`` cycles after ``rst_n`` reaches the
                                                node (four where its synchronizer resolves late)
                                                is still answered done and takes effect after
                                                the reset. R registers are still read.
``sym_valid`` and ``sym_sync`` in one cycle     A group holding the pattern's first symbol; the
                                                trigger marker follows it.
A slip in the cycle of a start                  The start wins; the slip is not counted.
A slip in the cycle of a trigger marker         Both markers are high in that cycle.
``rst_n`` alone during a ring transfer          The frame passes. A core access is refused, or
                                                answered done and performed after the reset as
                                                above. The held copies stay and are reloaded into
                                                the core after the reset; nothing is replayed.
``ring_rst_n`` alone during a core transfer     The frame in flight is lost. The core keeps running
                                                on its copies until the reload after the reset
                                                gives it the reset values.
Start and stop in one write                     Stop wins.
============================================== ===================================================
