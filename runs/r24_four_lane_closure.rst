==============================================================
r24: four-lane derivative, pin order and spare placement
==============================================================

Run r24 closed the two faults that run r23 left in the layout flow, laid
the derivative out again from its synthesis at commit 43d11b1, and signed
the routed layout off in a whole run. No change was made for timing, so
the floorplan, placement settings and repair steps are run r23's.

1. Changes
==========

- The north pins take revision B's pins as they are, shifted east by
  144.96 um to the middle of the derivative's channel, in place of the
  rank order over the placer's places, which broke the Metal2 and Metal4
  pairs that share an x in revision B (run r23, section 5).
- The new pin places moved the placement, and the spare stage then stopped
  in its first round:

  .. code-block:: text

     Error: spares.tcl, 449 no four rows hold spare group ... at 2085.08 436.34 um

  The uncovered tile lay just below the lower east voltage table's
  keep-out, where every row offset of the group met a group placed before.
  The spare stage now tries the group one group width and a row height east
  and west before it gives up. Revisions A and B and the grade never reach
  that step, and they rebuilt to their base-layer digests with it.

2. Placement and global route
=============================

The worst path of each group at placement, timed as in run r23, is given in
the following table beside run r23's.

==============  ===========  ===========
Group           r23 (ns)     r24 (ns)
==============  ===========  ===========
reciprocal      +0.752       +0.828
mac             +0.494       +0.244
lane control    +0.584       +0.492
search          +1.321       +1.293
SRAM read       +0.496       +0.565
SRAM inputs     +4.536       +4.261
limiter         +0.811       +0.973
input ports     +1.364       +1.240
output ports    +3.112       +2.973
all             -0.996       +0.244
==============  ===========  ===========

The place stage's own report gives +0.305 ns, against -1.262 ns in run
r23, within 5% of the period. Run r23's worst path, the sequencer's bank
select to the Thevenin address registers, is no longer among the 200 worst
endpoints. The sequencer stands where it stood in run r23, so the gain
came with the new pin places, not from a designed change, and it rests on
placement alone: in run r23 the repair at the clock tree stage mended that
path as well. Utilization is 57.1% placed and 58.5% with the 117 spare groups
(2.39% of the cell area), within the floorplan check's 58% without them.

The global route of the clock tree's database left no gcell edge short of
tracks, and two edges one track over the adjusted capacity (Metal4 and
Metal5). The route stage's own global route left three, at the
north-east and north-west corners of Thevenin bank 1's pin edge:

.. code-block:: text

   Metal3          483131        171763           35.55%             1 /  0 /  1
   Metal4          435617        160940           36.95%             0 /  1 /  1
   Metal5          689618        256356           37.17%             1 /  0 /  1
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Detailed routing ended with no violation and no antenna violation.

3. Timing, flow and sign-off
============================

The flow's slack and sign-off's are compared in the following table, in
the functional mode.

=============================  ===========  ===========
Figure                         Flow         Sign-off
=============================  ===========  ===========
setup, slow corner             +0.503 ns    +0.447 ns
hold, fast corner              +0.060 ns    +0.057 ns
=============================  ===========  ===========

Sign-off's worst setup path is lane 2's reciprocal loop
(``operand_a_q[2]`` to ``quotient[8]``), and its worst hold path the
register port's holding register on ``cfg_wdata[4]``. The flow's
extraction leaves out via resistance and reads setup 0.056 ns better.

The port groups' worst slacks are listed in the following table, setup at
the slow corner and hold at the fast corner.

====================  =====================
Ports                 Setup / hold (ns)
====================  =====================
link in               +0.891 / +0.108
link out              +2.003 / +0.241
pass-through in       +2.835 / +0.139
pass-through out      +2.094 / +0.197
register port in      +10.139 / +0.057
register port out     +9.908 / +0.173
====================  =====================

The link-in group holds 208 registers. With the port step's trigger at
0.05 ns, the project's skew check on the routed layout puts them from
+24 to +202 ps after the mean arrival of ``clk_core`` at its registers,
inside the 0.25 ns window:

.. code-block:: text

   group              clock     registers   mean ps spread ps        port       clock
   link in            clk_core        208      1830       177   -60/ +117   +24/ +202

4. SRAM read flops
==================

Each SRAM's read-data flops lie far from its pins (``make
revb4l-capture-distance``). The distances are Manhattan, from the DOUT pin
to the flop's data pin, and are listed in the following table.

=================================  =====  ==========  ==========
Macro                              Flops  Mean (um)   Max (um)
=================================  =====  ==========  ==========
lane 0 segment table               48     603.3       1117.9
lane 0 voltage table               32     202.1       321.1
lane 1 segment table               48     330.0       618.1
lane 1 voltage table               32     697.1       900.5
lane 2 segment table               48     545.5       1008.0
lane 2 voltage table               32     103.8       188.7
lane 3 segment table               48     313.3       658.1
lane 3 voltage table               32     636.9       883.3
Thevenin bank 0                    48     296.0       710.0
Thevenin bank 1                    48     301.8       760.1
=================================  =====  ==========  ==========

A read flop feeds the lane's search compares and operand selects, and the
placer puts it with them. Each lane's logic lies between its tables, but
the segment tables are 596 um long, and the flops gather near the lane's
search logic rather than along the pin edge. The grade's flops lay 56 to
86 um from their pins by the same measure. The worst SRAM read path of run
r24 has +0.565 ns at placement and is not the worst path after routing.
No attempt was made to hold the flops at the pins in this run: regions in
front of the pin edges cost the grade 0.30 to 0.62 ns at placement (run
r20).

5. Trial: read flops held at the pins
=====================================

After the release run had started, the derivative was laid out once more
in a scratch build folder with each SRAM's read-data flops held in a
region 35 um deep in front of its pin edge, beyond the keep-out and the
pin band, over the macro's width. Everything else was run r24's. The
spare stage passed with 117 groups. The figures are compared in the
following table; slack is the flow's own.

==============================  ===============  ===============
Figure                          r24              Trial
==============================  ===============  ===============
placed setup slack              +0.305 ns        +0.034 ns
setup after the tree            +0.313 ns        +0.229 ns
routed setup, slow              +0.503 ns        +0.279 ns
routed hold, fast               +0.060 ns        +0.058 ns
read flops from the pins, mean  104 to 697 um    85 to 119 um
read flops from the pins, max   189 to 1118 um   177 to 281 um
edges over adjusted capacity    3                3
==============================  ===============  ===============

The regions bring the flops to within the grade's distances at a cost of
0.22 ns of routed setup, where the grade lost 0.30 to 0.62 ns at placement
at 6.666 ns. The worst placed path of the trial selects a MAC operand in
lane 2, from the schedule register ``slot_q[27]``. The trial was not
signed off and is not part of release 1.3; it is left for the derivative's
next layout.

6. Not checked
==============

The power and IR-drop checks of this sign-off stopped on the name of the
workload run (``test=workload,cases=cases`` is how sign-off lists it). They
were run again on the same layout with that name and passed: 26.9 mW at
the typical corner and 0.108% static drop on the worst rail. The rest of
the whole run passed, DRC and LVS included, and wrote the derivative's
record of figures.
