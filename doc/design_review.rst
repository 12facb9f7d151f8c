Design review of the plan
=========================

The plan was reviewed against the requirements before design work began, and
again in a second reading. Each finding below has a failing case worked through
the plan, the fix that the specification now carries, and the testbench run or
script that covers it. A row stays open until its run exists and passes; the
status column gives the state at the commit named in the README. A row
is closed when its run exists and passes there. Rows R16 to R20 are the
findings on the plan of the 1.1 GHz speed grade, read against the
requirements, both grades' locked limits and release 1.1's reports. Rows H1
to H5 are the findings on the plan of release 1.3, which signs off both
tops, read against the requirements, sign-off's rules for mutants, the run
records of releases 1.1 and 1.2, the tops' configurations, CI and the kit's
end-of-line rule.

=== ============================================ ======== ============================================ ======================================== ======================
ID  Failing case                                 Severity Fix                                          Covered by                               Status
=== ============================================ ======== ============================================ ======================================== ======================
R1  At 4 GBd the credit loop owes about 20 store high     The store holds the window plus the symbols  bench run ``window``: SJ of 28 UI peak   closed
    entries, so only about 12 symbols are ahead           in flight; grants follow the timeline, so    at 4 GBd on lanes 0 to 3, no slip
    of the pointer and a +6.5 UI displacement             the pointer runs 8 cycles behind the newest
    slips                                                 symbol
R2  A look-ahead of 32 symbols costs 44 cycles   high     Look-ahead held at 8 cycles at every rate;   bench run ``latency``:                   closed
    at 1 GBd, and the first word hides it                 latency is 20 for every word                 ``read_to_dac_cycles`` over every word
                                                                                                       read at 4, 2, 1 and 0.5 GBd (20)
R3  A ``scan_en`` change at 5.0 ns gives chains  high     ``scan_en`` changes only with every clock    bench run ``shift``; scan shift          closed: every chain
    2 to 5 an extra shift edge, and a fall lets           parked low; the clock controller gives the   simulation (``make check-scan``), whose  of the routed tile and
    in a runt capture pulse                               capture pulses                               unparked case corrupts chains 2 to 5     top passes, and the
                                                                                                                                                unparked case fails
                                                                                                                                                chains 2 to 5 at both
R4  Gated sources never see the synchronous      high     Gate enables forced on in reset;             four-state simulation (``make check-     closed
    reset and stay X; a sinusoid switched off at          displacement masks each disabled source;     xprop``); bench run ``window``: SJ off
    its peak leaves a 5 UI offset                         PRBS loads its seed                          near its peak gives zero displacement
R5  A reset of one domain alone replays or loses high     The core's edge register holds a request     bench runs ``core_reset`` (test          closed
    the last ring write                                   through ``rst_n`` alone and performs it      ``start_at_reset``), ``requests`` (test
                                                          after; in a reset it follows the toggle only ``load_at_reset``) and ``ring_reset``:
                                                          while both resets are asserted. A core       each reset alone in mid-traffic, an
                                                          access within three ``ring_clk`` cycles      access in the first cycle after, and a
                                                          after ``rst_n`` (four where the synchronizer start and loads across the fall of
                                                          resolves late) is answered done and          ``rst_n``
                                                          performed after the reset. Core copies are
                                                          kept through ``rst_n`` alone; every node
                                                          reloads them after either reset
R6  The top's ``scan_out`` ends on a lockup      medium   Each top chain ends on one more top register shift-mode sign-off timing of the routed closed: slack passes
    latch and misses a 5 ns budget                        by the pin                                   top                                      in shift at SS, TT and
                                                                                                                                                FF (so_top_timing)
R7  PRBS13Q (8,191 symbols) needs two words in   medium   Length in symbols; the sequencer keeps word  bench run ``loops``: PRBS13Q looped      closed
    some beats and falls behind at 4 GBd                  0 and the last word, one read a group at     three times at 4 GBd
                                                          most
R8  A global start overtakes an earlier tile     medium   The top's node is last on the ring; writes   bench run ``latency``: tile write then   closed
    write and lane 4's latency reads 47                   take effect in order                         start, equal latency on every lane
R9  58% utilization sized before scan puts the   high     58% measured on the routed tile over the L;  utilization of the routed tile (``make   closed
    routed tile at 70 to 80%                              L sized from the scan netlist with an        tile-final``, 57.1%); CI floorplan check
                                                          allowance for tree and repair                on the placed tile
R10 SRAM input hold takes 6 to 10% of the top's  medium   SRAM clock pins on the register tree with an hold-buffer script at each level,        closed: SRAM clocks
    area in hold buffers                                  early arrival                                with the SRAM inputs' hold slack before  lead 41 to 80 ps, SRAM
                                                                                                       repair (``make top-sram-hold``)          inputs +12.9 ps or
                                                                                                                                                more before repair,
                                                                                                                                                hold buffers 1.26% of
                                                                                                                                                the routed top
R11 The IR split was not derived from the grid   medium   0.4% tile and 2.0% top; bumps on M9 as feed  sign-off drop at each level for both     closed: tile 0.179%
                                                          points                                       workloads, with the bump array placed    functional, 0.020%
                                                                                                       and checked in the top's floorplan       shift; top 1.24%
                                                                                                                                                functional, 1.20%
                                                                                                                                                shift
S1  A slip that moves the window with the        high     The slip offset is a lasting whole-UI offset bench run ``slips``: a one-UI excess     closed
    pointer slips again every credit round trip           added to the displacement; the window stays  held for many cycles slips once
    while the displacement stays high                     where it is
S2  Length 65: the group of symbols 63, 64, 0, 1 high     Word 0 in a register of its own, so a group  bench run ``loops``: lengths 65 and      closed
    needs words 1, 2 and 0                                needs one new read at most                   8,161 over four loops; sequencer unit
                                                                                                       bench over every length
S3  After a core reset alone, readback shows 2   medium   Every node reloads all core copies from the  bench runs ``core_reset`` and            closed
    GBd while the lane runs at the default                held copies after either reset; one-shot     ``ring_reset``
                                                          commands not replayed
S4  ``ring_clk`` runs while its clock muxes      high     The protocol parks ``ring_clk`` low around   bench run ``shift``; scan shift          closed: on the routed
    switch and gives runt pulses                          every ``scan_en`` change too                 simulation, with ``ring_clk`` running    netlists the case
                                                                                                       at the fall of ``scan_en``               fails chains 6 and 7
                                                                                                                                                of the tile, and 0, 1,
                                                                                                                                                4 to 7 of the top
S5  At 0.2 GBd the look-ahead does not reach the medium   The lowest step is derived from the window   bench run ``latency`` at 0.5 GBd; bench  closed
    cubic taps                                            (0.5 UI a cycle, 0.625 at quintic); lower    run ``prbs`` (register rules)
                                                          STEP writes refused
S6  Credits for all 84 entries let a word wait   high     Grants follow the timeline (the first cycle  bench run ``latency``                    closed
    32 cycles at 1 GBd (latency 44)                       whose last sample reaches the group), not a
                                                          count of free entries
R12 The DAC ports lie on the tiles' pins, so     high     Each DAC port is a landing pin just inside   sign-off parasitics and electrical of    closed: parasitics and
    sign-off finds no wire to extract and takes           the notch on the tile pin's layer and        the top (so_top_landing);                electrical pass, every
    them for ports without a buffer; the                  track, joined by a routed wire; the ports    ``make check-dac-ports`` on the routed   DAC wire straight, the
    serializer has no pin place to connect to             are listed as analog ports                   top; flat timing of the 0.4 ns budget    DAC check passes on
                                                                                                                                                the routed top
R13 Seven control mutants of the top survive,    medium   A directed check for each: sources switched  bench runs ``enables``, ``loops``,       open: 13 of 20
    and the record only reasons them away                 on while a lane plays, lengths whose groups  ``ring_reset``; mutants runs mut_top and (mut_top); no port
                                                          straddle words, a status read in the first   mut_tile                                 shows the seven
                                                          round trip after a ring reset, overrun                                                beyond one
                                                          clear after a stop                                                                    ``host_in_ready``
                                                                                                                                                cycle
R14 The top's timing model, written with the     high     Both levels' models are written from         ``make check-views``: every port arc of  closed: at most +0.03
    derates taken off, holds nominal input                sign-off's extraction with the derates       both levels at SS, TT and FF against     ps optimistic, 1.33 ps
    checks, which a chip's cell derate leaves             loaded, so the input checks carry the        flat timing with the sign-off derates;   pessimistic, scan_en
    as they are: 29 to 33 ps optimistic at SS             block's OCV; the clock-to-output arcs stay   the nominal model of the top fails it    45 ps (release 1.0,
    under the chip's OCV                                  nominal and take the instance's 5% cell      as a bad input                           commit 3a402dd)
                                                          derate, which scales them exactly
R15 The top's spine is sized by staggered SRAM   medium   Each column's SRAMs stand level in one row,  ``make check-top-area`` on the final     closed: die 101,497.6
    pairs, one at each of its edges: 276 rows,            and the spine is that row with its halos     layout (die at most 102,000 um2, spine   um2, spine 14.0%
    7.8% filled by the top's cells, a die of              (164 rows) and a band of 8 rows along each   filled), which fails on its bad input;   filled, no overflow
    115,892.5 um2                                         tile row: 180 rows                           global route with no overflow; the       (release 1.1, commit
                                                                                                       release runs                             f085bc4)
R16 The tile floorplan sizes the L from          high     The grade takes release 1.1's 232 rows       ``make GRADE=1100 check-dropin`` on the  closed: no moved,
    synthesis: a faster grade's synthesis                 instead of deriving them, leaving about 2%   grade's hand-off abstracts and bumps     added or missing pin
    upsizes, and over 1.55% growth gives 234              of the L's area for closure; closure uses Vt against release 1.1's tables, which      or bump (125 tile
    rows, 130.68 x 65.34 um, moving the pins,             and skew before size                         fails on a pin moved one track; the      pins, 577 top pins, 44
    the notch and the top's die                                                                        die-area goals of both levels in the     bumps); dies 8,398.1
                                                                                                       grade's sign-off                         and 101,497.6 um2
                                                                                                                                                (release 1.2, runs
                                                                                                                                                ppg_tile_1100 and
                                                                                                                                                ppg_top_1100)
R17 The tile's port budgets were fixed in ns:    high     Every ``clk`` budget at the tile's edge is a the grade tile's sign-off slack and port closed: tile setup
    ``scan_in`` at 0.8 ns is 80% of 1 ns, and             share of the period, read from the grade's   checks, with its constraints read at the +18.6 ps, hold +11.9
    kept at 0.909 ns ``scan_in[7]`` into                  design file; only the DAC budget stays at    grade's period; own timing of the path   ps (ppg_tile_1100);
    ``u_ring_node/u_snapshot/snapshot[4]`` goes           0.4 ns; the DAC pin table gives each grade's on the final tile                        scan_in[7] has 726.4
    from +59.4 ps to about -31.6 ps                       period and settling time                                                              ps and +30.9 ps into
                                                                                                                                                its chain's first
                                                                                                                                                register
R18 A worklist of the accumulator alone leaves   high     The worklist is every setup endpoint,        ``make GRADE=1100 tile-worklist`` after  closed: no endpoint
    about 130 of the 156 endpoints that have              grouped by unit, and each attempt is judged  placement, tree, global route and        under 0 ps at any
    less than 91 ps at 1.0 GHz                            against all of it at every stage             routing; the same target at 91 ps on the stage; under 25 ps: 16
                                                                                                       1.0 GHz tile                             placed, 2 after the
                                                                                                                                                tree, 23 at global
                                                                                                                                                route, 8 routed
R19 An RTL change for the grade would contradict medium   An RTL change makes release 1.2 of both      ``make handoff`` of the 1.0 GHz grade at closed: no RTL change;
    the frozen records of the 1.0 GHz grade and           grades, signed off, recorded and issued      the release commit against release       at commit 6e28fb3 the
    change its handed-off views unannounced               again; without one the 1.0 GHz grade is      1.1's, file by file                      final DEF, SPEF and
                                                          rebuilt and compared byte for byte                                                    netlists of both
                                                                                                                                                levels and 30 of the
                                                                                                                                                38 views equal release
                                                                                                                                                1.1's, the GDS and
                                                                                                                                                SPEF views but for
                                                                                                                                                time stamps
R20 Sign-off takes the bench clock from the      medium   Each grade has its own design file, the one  the grade's power and ir checks in its   closed: power and ir
    design file and holds the power workload's            place its period is written; constraints,    whole sign-off; ``make check-grades``,   pass at 0.908 ns (tile
    clock to the constraints' period, so a grade          flow and scripts read it                     which fails where a grade's design file  14.87 mW; top 176.7
    with only its constraints changed fails                                                            differs from the 1.0 GHz grade's beyond  mW, estimate); at
    power at 0.909 ns                                                                                  the first clock's period                 0.909 ns the bench's 1
                                                                                                                                                ps rounding failed
                                                                                                                                                them, so the grade
                                                                                                                                                runs at 0.908 ns
H1  The mutant step had one outcome and no way   high     Trial runs of the mutant check alone at      the tops' mutant checks at patience 3, 4 open: every proof kept
    to choose the patience: five of six                   patiences 3, 4 and 12; each survivor's       and 12 (runs ppg_top_full_p3,            its 20 s and 36 s at
    undecided proofs printed nothing before               verdict and proof time read; the rows kept   ppg_top_p4, ppg_top_p12)                 each patience, so none
    their limit, 90 stays at any patience, and            with the new figures while 14 of 20 is                                                is set; 13 of 20 with
    the bench already has twelve runs                     missed                                                                                the same survivors (90
                                                                                                                                                disproved, six
                                                                                                                                                undecided); both rows
                                                                                                                                                pending as a sign-off
                                                                                                                                                limitation
H2  The 1.0 GHz top would be laid out again with high     The top's shift repair counts each port's    ``make check-flat`` of both grades, hold closed: flat hold
    its fragile shift repair, whose 15 ps margin          hold budget from the flat mean clock arrival at least +10 ps in every mode, with both +12.2 ps (1.0 GHz) and
    gave flat shift hold of +5.7, +7.9 and +12.2          that it estimates from both levels'          tops' hold-buffer shares                 +12.5 ps (1.1 GHz) in
    ps as the tile's views changed                        registers; 15 ps on every shift path in both                                          every mode; hold
                                                          grades                                                                                buffers 359 (1.14%)
                                                                                                                                                and 385 (1.23%)
H3  The release did not fit in a session: one    high     Records renewed with ``--record`` from a     each grade's release with its step times open: all four levels'
    grade's release took about 196 min, more              development build's final layouts before the in the run record                        records renewed from
    than half of it the top's two runs                    clean release; each grade's clean release in                                          the development build
                                                          a session of its own                                                                  (commits 85b5a94,
                                                                                                                                                6914d24, c260c90;
                                                                                                                                                whole runs 2,159 s,
                                                                                                                                                2,224 s, 3,014 s and
                                                                                                                                                3,441 s); the clean
                                                                                                                                                releases are still to
                                                                                                                                                run
H4  A larger patience lengthens CI, whose top's  medium   The smallest patience that the proofs need,  the CI record on a fresh clone           closed: no patience is
    mutant check runs every mutant's proof to             and CI timed on a fresh clone with it                                                 set; CI's sign-off
    its limit                                                                                                                                   step runs beside its
                                                                                                                                                other steps; a fresh
                                                                                                                                                clone of 2ad5b48
                                                                                                                                                passed 6 of 6 in
                                                                                                                                                1,199 s
H5  Nothing would show the pin-access fix, and   medium   A project check of both grades' abstracts    the keep-out check on both grades' new   closed: 0 of 125
    the 1.0 GHz abstracts were not compared: the          for the region that a wire landing end-on on abstracts, its bad inputs failing; the   boundary pins in
    top's routing check sees only pins that its           each boundary pin must keep clear, by the    drop-in comparison in both grades        either grade (release
    wires land on end-on, and the search looked           kit's rule, with release 1.2's abstracts as                                           1.2: 8 in each); drop-
    only for abutting shapes                              bad inputs; the drop-in comparison in both                                            in 0 differences in
                                                          grades                                                                                both grades; the grade
                                                                                                                                                top's routing check
                                                                                                                                                passes
=== ============================================ ======== ============================================ ======================================== ======================
