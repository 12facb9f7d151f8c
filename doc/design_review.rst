Design review of the plan
=========================

The plan was reviewed against the requirements before design work began, and
again in a second reading. Each finding below has a failing case worked through
the plan, the fix that the specification now carries, and the testbench run or
script that covers it. A row stays open until its run exists and passes; the
status column gives the state at the commit named in the README.

=== ========================================== ======== ======================================== ================================ ========
ID  Failing case                               Severity Fix                                      Covered by                       Status
=== ========================================== ======== ======================================== ================================ ========
R1  At 4 GBd the credit loop owes about 20      high     The store holds the window plus the      bench run ``jitter``: SJ of 28   open
    store entries, so only about 12 symbols             symbols in flight; grants follow the     UI peak at 4 GBd, no slip
    are ahead of the pointer and a +6.5 UI              timeline, so the pointer runs 8 cycles
    displacement slips                                  behind the newest symbol
R2  A look-ahead of 32 symbols costs 44 cycles  high     Look-ahead held at 8 cycles at every     bench run ``latency``:           open
    at 1 GBd, and the first word hides it               rate; latency is 20 for every word       ``read_to_dac_cycles`` over all
                                                                                                 words at 4, 2, 1 and 0.5 GBd
R3  A ``scan_en`` change at 5.0 ns gives        high     ``scan_en`` changes only with every      bench run ``shift``; the scan    open
    chains 2 to 5 an extra shift edge, and a            clock parked low; the clock controller   shift simulation of the final
    fall lets in a runt capture pulse                   gives the capture pulses                 netlists
R4  Gated sources never see the synchronous     high     Gate enables forced on in reset;         four-state simulation; bench     open
    reset and stay X; a sinusoid switched off           displacement masks each disabled         run ``jitter``: SJ off at its
    at its peak leaves a 5 UI offset                    source; PRBS loads its seed              peak gives zero displacement
R5  A reset of one domain alone replays or      high     Edge registers follow the toggle in      bench run ``resets``: each reset open
    loses the last ring write                           reset; core accesses refused in reset;   alone in mid-traffic and an
                                                        reload of every core copy after          access in the first cycle after
R6  The top's ``scan_out`` ends on a lockup     medium   Each top chain ends on one more top      shift-mode sign-off timing of    open
    latch and misses a 5 ns budget                      register by the pin                      the top
R7  PRBS13Q (8,191 symbols) needs two words in  medium   Length in symbols; the sequencer keeps   bench run ``pattern``: PRBS13Q   open
    some beats and falls behind at 4 GBd                word 0 and the last word, one read a     looped three times at 4 GBd
                                                        group at most
R8  A global start overtakes an earlier tile    medium   The top's node is last on the ring;      bench run ``latency``: tile      open
    write and lane 4's latency reads 47                 writes take effect in order              write then start, equal latency
R9  58% utilization sized before scan puts the  high     58% measured on the routed tile over     utilization script on the        open
    routed tile at 70 to 80%                            the L; L sized from the placed scan      routed tile; CI floorplan check
                                                        netlist
R10 SRAM input hold takes 6 to 10% of the top's medium   SRAM clock pins on the register tree     hold-buffer script at each       open
    area in hold buffers                                with an early arrival                    level
R11 The IR split was not derived from the grid  medium   0.4% tile and 2.0% top; bumps on M9 as   sign-off drop at each level for  open
                                                        feed points                              both workloads
S1  A slip that moves the window with the       high     The slip offset is a lasting whole-UI    bench run ``jitter``: a one-UI   open
    pointer slips again every credit round              offset added to the displacement; the    excess held 100 cycles slips
    trip while the displacement stays high              window stays where it is                 once
S2  Length 65: the group of symbols 63, 64, 0,  high     Word 0 in a register of its own, so a    bench run ``pattern``: lengths   open
    1 needs words 1, 2 and 0                            group needs one new read at most         65 and 8,161 over four loops
S3  After a core reset alone, readback shows    medium   Every node reloads all core copies       bench run ``resets``             open
    2 GBd while the lane runs at the default            from the held copies after either
                                                        reset; one-shot commands not replayed
S4  ``ring_clk`` runs while its clock muxes     high     The protocol parks ``ring_clk`` low      bench run ``shift``; scan shift  open
    switch and gives runt pulses                        around every ``scan_en`` change too      simulation
S5  At 0.2 GBd the look-ahead does not reach    medium   The lowest step is derived from the      bench run ``latency`` at 0.5     open
    the cubic taps                                      window (0.5 UI a cycle, 0.625 at         GBd; STEP writes below refused
                                                        quintic); lower STEP writes refused
S6  Credits for all 84 entries let a word wait  high     Grants follow the timeline (the first    bench run ``latency``            open
    32 cycles at 1 GBd (latency 44)                     cycle whose last sample reaches the
                                                        group), not a count of free entries
=== ========================================== ======== ======================================== ================================ ========
