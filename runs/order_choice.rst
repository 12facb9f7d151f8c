First synthesis and the choice of order
=======================================

The first synthesis of the full tile at SS (RVT, LVT and SLVT cells, 1.0 ns,
before scan) was run at every accepted interpolator order, with
``make tile-orders`` on the RTL of commit c8f1427.

====== ======= ========= ============= ======================
ORDER  Cells   Registers Area (um2)    Estimate at 1.0 ns
====== ======= ========= ============= ======================
2      21,520  4,637     3,089         met, 6 ps to spare
3      27,901  5,135     3,981         met, 8 ps to spare
4      36,031  5,641     5,034         missed by 5 ps
5      43,065  6,067     5,960         missed by 12 ps
====== ======= ========= ============= ======================

The rule of the plan takes the order whose tile lies nearest 24,000 cells:
quadratic, 2,480 cells under, against cubic at 3,901 over. ``ORDER`` became 2
in commit 63d67fb. The eight Farrow lanes make most of the difference between
orders, since each order adds a branch, a power and a product to every lane.

The clock groups were then rebalanced on the quadratic netlist. Register
counts per group went from 1293, 1247, 1028 and 1027 to 1161, 1185, 1148 and
1145 (3.5% apart), which the eight chains of the tile need (5%).

The top's own logic synthesized to 11,957 cells (3,140 registers) with the
tile as a black box, against the planned 12,000.

Not run: the cell count of each order after scan insertion; only ORDER 2 was
taken further.
