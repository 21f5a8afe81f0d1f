=================================================================
r40: revision B's spare spread and the derivative's spare gates
=================================================================

Run r40 rebuilt every level of release 1.6 on a replaced machine (15
cores) and then mended the two own checks that run r39 failed. The four
final layouts of commit 1db208b equal the digests of run r38 cell for
cell, so the layouts repeated on a second machine.

1. Revision B's spare spread
============================

In run r39 one cell of revision B lay 120.0 um from the nearest spare
dffr, over the floorplan check's 115 um::

  FAIL a cell at (526, 886) um lies 120.0 um from the nearest spare dffr, over 115 um

Revision B's spare stage covered the row tiles from the groups' centres
only. The grade's hook, which also measures every tile against the placed
spare cells of each kind and holds the groups firm, is now
``eco/spares_by_kind.tcl`` and runs in revision B's spare stage too
(commit 409fb2f). It found 14 tiles beyond 108 um and added 5 groups in
one round::

  Spare cover by kind, round 1: 14 tiles beyond 108.0 um
  Spare cover by kind, round 2: 0 tiles beyond 108.0 um
  Spares: 91 groups, 21464 um2, 2.42 % of cell area

The figures of revision B's flow before and after are listed in the
following table.

=============================  ==============  ==============
Figure                         r39 layout      r40 layout
=============================  ==============  ==============
spare groups                   86              91
farthest cell from a dffr      120.0 um        107.1 um
setup, flow, slow corner       +0.642 ns       +0.688 ns
hold, flow, fast corner        +0.057 ns       +0.060 ns
edges over adjusted capacity   9               5
cells                          60,922          60,473
=============================  ==============  ==============

2. The derivative's spare gates
===============================

In run r39 three spare flops of the derivative lay up to 0.188 ns after the
mean of their neighbours at the slow corner, over the tree's skew target of
0.15 ns::

  Skew:    worst offset +0.188 ns, spare_g49_dffrs against its neighbours' mean (3 of 228 beyond 0.150 ns)

The tree stage's hook (``eco/revb4l_port_clock.tcl``) had moved group 49's
gate onto the leaf ``clknet_leaf_47_clk_core``, which already drove the
gates of groups 48 and 79, for a gain of 0.011 ns on placement estimates.
Once routed, all three gates on that leaf came out 0.065 to 0.089 ns later
than estimated, against a mean of +0.011 ns and a deviation of 0.027 ns
over the 114 gates. The nets nearby lay a whole tree level away: 0.13 to
0.20 ns early for groups 48 and 49.

The hook now leaves out every net that already drives a spare gate, and
tries a gate that a net brings more than 0.05 ns early behind a delay
buffer (``sg13g2_buf_1``, about 0.12 ns) on that net (commit a64ca67). Of
the 114 gates, 5 moved and 12 took a buffer, and every gate lies within
0.053 ns of its neighbours at placement, where 17 lay beyond 0.06 ns
before. The figures before and after are listed in the following table.

================================  ==============  ==============
Figure                            r39 layout      r40 layout
================================  ==============  ==============
worst spare flop, slow corner     +0.188 ns       +0.122 ns
flops beyond 0.15 ns              3 of 228        0 of 228
worst spare flop, fast corner     +0.076 ns       +0.069 ns
hold, worst spare flop, slow      +0.116 ns       +0.173 ns
hold, worst spare flop, fast      +0.014 ns       +0.035 ns
setup, flow, slow corner          +0.563 ns       +0.502 ns
hold, flow, fast corner           +0.061 ns       +0.062 ns
cells                             80,615          80,153
================================  ==============  ==============

The derivative's own checks of spares, floorplan and port skew passed on
the new layout, and the grade's final layout still equals its digest,
though its floorplan was redone from revision B's new final layout.

3. Not checked
==============

- Sign-off was not run on these layouts here. Run r41 signs them off from
  a clean checkout.
- The power of the spare groups was not measured.
