=================================================
r11: global route without overflow, port skew
=================================================

Runs r07 to r10 reached detailed routing with global routing four to six
gcell edges over the adjusted capacity, each one track over and with free
tracks on the layer. The link registers also arrived 0.43 ns after the mean
clock arrival, against 0.5 ns in sign-off. Both were closed at revision A
before revision B took the same outline. Every trial below rebuilt the flow
from the floorplan with the netlist of r10, at 4 to 8 threads.

1. Overflow
===========

The congestion reports of r07 and of a rebuild of it (trial e0) put the
overflowed edges at the north-east corner of Thevenin bank 1 (x 741 to 749,
y 648 to 712 um) and at the west corners of lane 1's voltage table (x 1505
to 1526). Three readings of the routed database decided the cause.

- Global route alone on e0's clock-tree database with every Metal5 stripe
  deleted left one overflowed edge of three. The stripes ran over the whole
  core, while the rails join TopMetal1 directly, so outside the SRAMs they
  fed nothing and took about 5 Metal5 tracks in 38 um.
- With every supply wire deleted, four edges stayed over at the bank's
  corner. The demand there, not the grid, was the cause.
- Each later trial moved the overflow to another macro corner: the west end
  of bank 1, the east end of bank 0, the pin edge of lane 1's table. Wires
  that pass a macro row turn at its ends, where cells packed up to the
  keep-out.

``runs/congestion.png``, drawn from r07's congestion report on its
placement, marks the overflowed edges before the fixes. The flow's routes
after them have none to mark.

The fixes were tried in the following order. The overflow columns count
edges at the first and at the incremental global route; "tightest" is the
router's fullest 4 x 4 gcell area.

=======  ===============================================  =====  =====  =========  ========
Trial    Change against the one before, or against e0     First  Incr.  Tightest   WNS (ns)
=======  ===============================================  =====  =====  =========  ========
e0       r10's flow rebuilt                               6      4      105%       +0.595
e3       Metal5 stripes over the SRAMs only               5      4      107%       +0.266
e6       e3, pin bands past the macro ends, pass-through  7      1      103%       +0.696
         band above bank 1's pin band
e7       e6, 40 um keep-out at the macro ends             0      0      98%        +0.546
x0       e7 with the floorplan split into scripts         2      1      104%       -
x1       x0, 60 um keep-out at the ends                   6      4      107%       +0.578
x3       x0, placement density 0.60                       4      2      102%       +0.649
x5       x0, 30 um pin bands                              3      2      103%       +0.675
x6       x0, routability-driven placement, aim 0.85       22     14     105%       +0.510
x7       x0, routability-driven placement, aim 0.75       106    99     103%       +0.332
x8       x0, 60 um seam between the banks                 83     101    124%       +0.610
x9       x8, 60 um keep-out at the ends                   35     47     110%       +0.690
x10      x0, half density in 60 um beyond each end        0      0      106%       +0.611
x11      x0, 30% density in 60 um beyond each end         4      1      104%       +0.397
x12      x10, placement density 0.60                      0      0      100%       +0.802
=======  ===============================================  =====  =====  =========  ========

WNS is the route stage's estimate at the slow corner, before extraction.
The split of the floorplan script in x0 changed the middle of the core by
one row, through rounding, and the overflow came back, so e7 had no margin.
The wider seam between the banks drew the west strip's wires into its mouth.
Routability-driven placement swelled cells all over the middle band.

The flow took x12: Metal5 stripes over the SRAMs only, a 40 um keep-out at
the macro ends with half density over 60 um beyond them, pin bands that
reach past the ends, the pass-through band above bank 1's pin band, and a
placement density of 0.60. Both global routes end without overflow, and the
fullest area is at 100% of what detailed routing can fill.

2. Port-register skew
=====================

The clock tree of r10 reached the link registers late. The slowest link
register's clock path at the slow corner, with wires estimated from
placement, was:

.. code-block:: text

   0.789 ^ clkbuf_leaf_0_clk_core/X (sg13g2_buf_16)
   1.026 ^ clkbuf_leaf_2_clk_core/X (sg13g2_buf_16)
   1.417 ^ u_link_rx.u_beat.g_gate[0].u_icg.u_cell/GCLK (sg13g2_slgcp_1)
   1.810 ^ clkbuf_0__000507_/X (sg13g2_buf_4)
   2.090 ^ clkbuf_leaf_6__000507_/X (sg13g2_buf_4)
   2.101 ^ u_link_rx.u_beat.g_gate[0].slice_q[42]$_DFF_P_/CLK

The clock gate adds 0.38 ns, and the tree below it two levels of 0.26 to
0.38 ns, since the gated registers spread 500 um along the west pins. The
tree builder balanced the gated branch only coarsely: it hung the gate on a
leaf net, and link_tx's gate behind a buffer that drove nothing else. The
SRAM clock pins and the distance to the west strip were not the cause: the
ungated pass-through registers in the same strip arrived within 0.13 ns of
the mean.

A new step of the flow, after the tree and before timing repair, moves the
clock gate above each port register that arrives over 0.12 ns after the
mean, or else its leaf buffer, one level up the tree where the driver there
has a free output, and takes out a buffer that drives the moved pin alone.
A move that makes any port register early is taken back. The project's
skew check now fails a port register over 0.25 ns from the mean of its
clock's port registers or from the mean of all its clock's registers, from
which sign-off counts the port budgets.

The check failed on r10's routed layout, which is the figure before, and
passed on x12's, with the offsets in the following table in ps at the slow
corner (earliest and latest register of each group, from the all-register
mean).

=================  =============  =============
Group              r10            x12
=================  =============  =============
link in            -6 / +407      +1 / +123
link out           -6 / +354      +1 / +122
pass-through in    -9 / +64       +15 / +152
pass-through out   -22 / +50      -7 / +36
register port in   -4 / +7        -4 / +5
register port out  -10 / +4       -3 / +6
clk_core spread    1503 to 2041   1294 to 1620
=================  =============  =============

3. Not covered
==============

The trials are single runs of a deterministic flow, and the margin at the
fullest area is small: x0 shows that a one-row change can bring one edge
back. Metal density and metal fill are still unchecked.
