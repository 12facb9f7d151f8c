Runs
====

One row for each run that decided something. Slacks are the worst over the
func, capture and shift modes: setup at SS, hold at FF after the clock tree
and at SS before it. Area is standard-cell area without fill. Sign-off runs
are named by their output folder under ``build/signoff``.

=========================== ======= ===== =================== ======== ===== ======== ======== ===== =========
Run                         Commit  Level Stage reached       WNS (ps) TNS   Hold     Overflow DRC   Area um2
=========================== ======= ===== =================== ======== ===== ======== ======== ===== =========
orders (synthesis, ORDER 2) c8f1427 tile  synthesis           +6 est   0     n/a      n/a      n/a   3,089
first placement             6ef78b6 tile  placement, ideal    +33.2    0     -9.0     n/a      n/a   3,541
first placement             6ef78b6 top   placement, ideal    +93.9    0     +9.5     n/a      n/a   n/a
route 1, sign-off tile_full 4f13f9b tile  GDS, whole sign-off +41.2    0     +11.3    0        0     3,571
route 2, sign-off tile_full 194ecef tile  GDS, whole sign-off +47.6    0     +10.6    0        0     3,571
L at 5%, lead_tile_slack    38d2d23 tile  GDS, slack checks   +34.8    0     +11.8    0        0     3,569
placement on routed views   4f56f99 top   placement, ideal    +78.4    0     +11.2    n/a      n/a   n/a
clock tree (flow figures)   4b3bde0 top   clock tree          +81.7    0     +7.3     n/a      n/a   2,548
global route (flow figures) ed1be33 top   global route        +72.3    0     +13.0    5        n/a   n/a
=========================== ======= ===== =================== ======== ===== ======== ======== ===== =========

The tile's power on the functional workload, with the ring clock at 10 ns,
was 9.77 mW at TT averaged over the whole run, with static drop 0.165% on VDD
and 0.140% on VSS (run v3_power, commit 2952aee). Over the workload's
steady-state window alone it is 13.6 mW, with drop 0.179% on VDD and 0.170%
on VSS against the tile's 0.4% share (run lead_power, commit e8e9a59).

The records beside this table: "First synthesis and the choice of order",
"The tile from placement to GDS", "Mutants and the testbench", and "CI checks
and what they were seen to fail on". The top's
area after its clock tree is its own standard cells; its routing stopped at
global route with 5 tracks of overflow, so detailed routing was not started.
