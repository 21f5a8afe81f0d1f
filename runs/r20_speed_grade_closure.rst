=============================================================
r20: speed grade, SRAM clock branch and firm spares
=============================================================

Run r19 left the grade's RTL as revision B's and its slack on the
reciprocal loop (+0.367 ns) and the SRAM read (+0.409 ns) near the 0.4 ns
that placement alone can move a path. Run r20 bought margin in the layout
in seven trials on the grade's level, each laid out from synthesis to the
final database in the working build folder, and signed off the last two. The
trials are listed in the following table. Slack is the flow's, in the
functional mode at the slow corner, and "edges over" counts the gcell
edges of the first global route above their adjusted capacity.

===  ==========================================  ==========  ==========  ==========  =========  =======  ==========
Id   Change against run r19                      Placed      Tree        Routed      Hold       Cells    Edges over
===  ==========================================  ==========  ==========  ==========  =========  =======  ==========
r19  none                                        +0.221 ns   +0.140 ns   +0.367 ns   +0.064 ns  61,772   14
a    capture flops of all eight SRAMs in         -0.297 ns   -           -           -          -        -
     regions in front of their pin edges
b    SRAM clock pins on their capture flops'     +0.221 ns   +0.051 ns   +0.514 ns   +0.064 ns  61,366   14
     branch
c    b, and the bands beyond the macro ends at   -0.051 ns   -           +0.455 ns   +0.060 ns  61,804   16
     25% density, not 35%
d    b, and the capture flops of the two         -0.617 ns   -           -           -          -        -
     Thevenin banks in regions
e    b, and the spare groups held firm           +0.221 ns   +0.223 ns   +0.544 ns   +0.050 ns  61,471   19
f    e, with the spares measured by kind         +0.221 ns   +0.309 ns   +0.388 ns   +0.053 ns  61,155   15
g    f, with the port step's window at 0.05 ns   +0.221 ns   +0.277 ns   +0.224 ns   +0.060 ns  61,770   9
===  ==========================================  ==========  ==========  ==========  =========  =======  ==========

1. Capture regions (a, d)
=========================

The capture flops of an SRAM take its DOUT directly and feed the lane's
operand selects, compares and the Thevenin words. Held in a region of 35 um
in front of the pin edge, they pulled the selects after them, and placement
missed by 0.30 ns (a) and 0.62 ns (d):

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_ctrl.slot_q[29]$_DFF_PP0_
   Endpoint: g_lane[1].u_lane.u_ctrl.pivot_low_q$_DFF_PP0_
                                       -0.297   slack (VIOLATED)

In both, the spare stage then found a tile out of reach after three repair
rounds and stopped (``1 spare groups still needed after 3 rounds``). The
regions were dropped. Placed freely, the capture flops lie 51 to 73 um on
average from their DOUT pins, beyond the 20 um keep-out and the 15 um pin
band.

2. Macro-end density (c)
========================

The first global route of run r19 left 14 edges one or two tracks over the
adjusted capacity, at the east corners of the Thevenin banks' pin edges
and just east of the bank ends. Lowering the density of the bands beyond
the macro ends from 35% to 25% raised that to 16 edges and cost placed
slack, so the bands stay at revision B's 35%.

3. SRAM clock branch (b)
========================

The tree builder put each SRAM's clock pin at the end of a delay chain of
its own, which joined the capture flops' clock four to seven levels up. The
grade's step after the tree moves the pin onto the net of the clock gate
above the capture flops and inserts one buffer that drives only that gate
and the macro, and removes the chain. The capture flops sit below the gate
and two tree levels, so they are now clocked after their macro:

.. code-block:: text

   g_lane\[0\].u_lane.u_table.u_segment.u_macro  flops  48  join levels 3  flop-macro clock 0.524..0.541 ns
   u_thev_store.g_bank\[0\].u_bank.u_macro       flops  48  join levels 3  flop-macro clock 0.549..0.608 ns

The read stage gains that skew, and the macros' address, data and mask
inputs gain it as hold, so hold repair inserted 406 fewer cells. Routed
setup slack rose by 0.15 ns.

4. Firm spares (e)
==================

Run r18 found that spares left movable change what the repairs after the
tree and at routing do, and cost revision A 0.32 ns. Held FIRM once placed,
they leave the repairs to the logic: setup after the tree rose from +0.051
to +0.223 ns and routed setup to +0.544 ns. The first global route has 19
edges over the adjusted capacity, every one with free physical tracks, and
detailed routing is clean.

5. Spares by kind (f)
=====================

The first whole sign-off of e passed, and the own spare check then found a
cell 115.8 um from the nearest spare flop, beyond its 115 um:

.. code-block:: text

   FAIL a cell at (524, 886) um lies 115.8 um from the nearest spare dffr, over 115 um

The spare stage covers tiles from the groups' centres, and a group's cells
stand up to 9 um from its centre. The grade's spare step now measures every
row tile against the placed cells of each kind before the spares are held
firm, and gives a group to a tile more than 108 um from a kind: 14 tiles
took 6 groups, 92 in all, 2.43% of the placed cell area. Every kind is now
within 107.3 um of every cell. The same run found power and IR drop unrun,
because the grade's workload run carries ``+period_ns=6.666``, and the
power workload moved into each level's configuration.

6. Port window (g)
==================

Sign-off of f passed every check (SIGNOFF PASS, 30 checks, setup +0.345 ns,
hold +0.042 ns, 26.3 mW), and the own skew check failed on the routed
layout:

.. code-block:: text

   group              clock     registers   mean ps spread ps        port       clock
   link in            clk_core        184      1739       361  -113/ +248   -81/ +280  over
   SKEW CHECK FAIL (1)

The late registers were the 96 behind ``u_link_rx.u_beat.g_gate[1]``, whose
gate the port step had moved up one level at the tree, where it estimated
them 0.11 ns late. Routed, the gate's subtree of four levels came out
0.17 ns later than that estimate. The port step now moves any port
register more than 0.05 ns late, and the link-in registers lie within
0.22 ns of the clock's mean (own check) and 0.241 ns (sign-off). The tree
and repair that followed the move cost 0.19 ns of setup on the reciprocal
loop, which keeps +0.156 ns.

7. Sign-off of g
================

Sign-off ran on g with ``--record`` and every check but DRC, LVS and
mutants, which run r21 repeats with the rest from a clean checkout. It
wrote the grade's record of figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 155 s
   PASS  frozen       3 of 3 items passed, 158 s
   PASS  power        4 of 4 items passed, 332 s
   figures: ... power_mw=26.307 period_ns=6.666 setup_slack_ns=0.1565 hold_slack_ns=0.037327 ...

The own checks passed on g: floorplan targets at 57.3% placed utilization,
the spares' spread, the scan flush through eight chains, reset unknowns,
the port-register skew and the base-layer digest, which was written from
this layout.

8. Not run or left open
=======================

- The capture flops are not held at their macros' pins. Regions cost
  placement 0.30 and 0.62 ns and stopped the spare stage, so they are
  placed freely, 56 to 83 um from their DOUT pins on average.
- The first global route of g has 9 gcell edges over the adjusted
  capacity by one track each, every one with free physical tracks, at the
  Thevenin banks' east corners. Detailed routing is clean.
- The grade's spares take 2.43% of the placed cell area, above the budget
  of about 1 to 2%.
- The flow's own slack reads differently from sign-off's by up to 0.15 ns
  in either direction, since the layout tool's extraction leaves out via
  resistance (``tools/README.rst``). Decisions between trials rest on the
  flow's figures, and only f and g were signed off.
