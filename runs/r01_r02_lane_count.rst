===========================================
r01 and r02: first synthesis and lane count
===========================================

The whole RTL was synthesized and placed at both lane counts that the
architecture allows, LANES = 4 (r01) and LANES = 3 (r02), with scan flops
swapped in after the floorplan and the core sized for 51% utilization on the
basis of section 11.2 of the specification.

The results are compared in the following table.

========================  ============  ============
Figure                    LANES = 4     LANES = 3
========================  ============  ============
cells (synthesized)       62,879        48,363
logic cells               61,121        46,915
registers                 7,924         6,216
clock gates               191           150
SRAM macros               10            8
cell area with scan       1,026,778     796,064
core                      2296 x 1149   2031 x 1017
placed WNS                +0.341 ns     -0.103 ns
placed TNS                0             -0.163 ns
========================  ============  ============

Both counts lie far above the planned 31,000 instances. One lane synthesizes
to about 15,000 cells: each multiply-accumulate unit to about 3,800 and the
reciprocal to about 2,500, because the kit has no full adder cell. The
sizing rule is to keep the lane count that lands nearer 31,000, so LANES = 3
was chosen and set in the package.

Worst paths at placement: in r01 the link-out ready input into the 96-bit
output registers (10 to 17 cells, against a rule of a buffer and a 2:1 mux),
in r02 the multiply stage of lane_mac (27 to 29 cells, logic-bound), then the
reciprocal's Newton-Raphson product, the lane schedule decode into the MAC
and table registers, and the link-in valid into the table address. These
went to the lane and link owners. Twenty clock gates drove more than 64
flops (114 on the MAC partial-product registers, 86 on the search
registers), against finding R7 of the design review.

A trial global route of r01 outside the flow used 36% of the tracks and left
112 overflowed gcell edges, 109 on Metal5, the tightest at the south-east
corner of the Thevenin banks.

Not run: clock tree, routing, hold.
