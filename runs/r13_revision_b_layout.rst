======================================
r13: revision B, layout in A's outline
======================================

Revision B is revision A with the limiter patches of ``eco/`` applied to a
copy of the sources in ``build/revb/src``. Its floorplan reads the outline,
rows, tracks and pins from revision A's final layout of run r12 and builds
everything inside again: synthesis, macros, grid, scan, clock trees and
routing. The trials of section 3 used the RTL and model patches as
committed in 6444fe7, at 4 threads. The layout of the other sections was
built with the flow and patches of commit 22a203b at 8 threads.

1. Size
=======

The sizes of the two revisions are compared in the following table.

==================================  ============  ============  ======
Figure                              Revision A    Revision B    Change
==================================  ============  ============  ======
cells after synthesis               47,674        51,479        +8.0%
registers after synthesis           6,385         6,890         +7.9%
utilization at the floorplan [1]    50.9%         55.0%
utilization of the placed design    52.8%         56.7%
cells after the clock tree          55,153        58,897        +6.8%
==================================  ============  ============  ======

[1] The specification's basis: standard-cell area with every flop as its
scan equivalent, over the core left free by the macros. The second row is
the project's floorplan check on the placed design, with the repair buffers
of placement. The check passed with its bound raised from 55% to 58% for
revision B.

The drop was estimated at about 8% and lands there. The eight SRAMs stand
where revision A has them.

2. Limiter path at placement
============================

The worst path into the lanes' current registers at placement, with
estimated wires and ideal clocks at the slow corner, is listed in the
following table.

==========  ========  ===================================================
Revision    Slack     Path
==========  ========  ===================================================
A           +1.149    lane 0's slot counter to its current register
B           +0.613    the CLAMP register to lane 1's current register
==========  ========  ===================================================

The limiter's clamped bounds form the second path. CLAMP is static during a
step, and the path keeps 0.6 ns, so the RTL was not changed. The worst
path of the placed design lies in lane 0's multiply-accumulate unit
(+0.182 ns), as in revision A.

3. Global route
===============

With revision A's macro steps unchanged, the first run of revision B's flow
overflowed again at the Thevenin banks' corners: the bands beyond the macro
ends, at half density, filled with the added cells. The trials below
changed only the settings that the floorplan of revision B passes to the
macro step.

=======  ===========================================  =====  =====  ========
Trial    Change                                       First  Incr.  WNS (ns)
=======  ===========================================  =====  =====  ========
b0       revision A's settings                        7      5      +0.388
b1       banks 10.8 um further east, so that their    1      0      +0.558
         ends stand between TopMetal1 stripes
b2       35% density beyond the macro ends            1      0      +0.640
b3       b1 and b2                                    1      0      +0.817
=======  ===========================================  =====  =====  ========

The flow took b2, the smaller change. Its first global route leaves one
edge one track over at the north pin channel (x 1166 to 1195 um, y 893 to
922 um), and the route after timing repair, which detailed routing starts
from, ends without overflow. Detailed routing ended with no violation.

4. Clock tree and ports
=======================

The port-clock step found no port register over its 0.12 ns window, so it
moved nothing. The project's skew check passed at the slow corner with the
link registers 176 ps after the clock's mean, the worst of any group.

5. Partial sign-off
===================

A sign-off run of bench, size, placement, routing, slack, exceptions, SDC,
constraints, clocks, electrical, power, goals and the frozen check, with
``--record``, passed all 13 checks. The frozen check found revision A's
pins, pin order and outline unchanged. Its main figures went to
``runs/signoff.csv``: setup +0.609 ns, hold +0.055 ns, power 22.7 mW, die
area 2,132,056 um2. The whole sign-off of both revisions is run r14.

6. Bench and mutants
====================

The twelve bench runs pass in both simulators. The iteration takes 69
cycles and the step 201, with clips in all three iterations included. In
CI's sign-off of the bench, mutants reach 100% (30 of 30) and control
mutants 85% (17 of 20). The three control survivors are listed below.

- a_go and voltage_read_q stuck at 1: the survivors of revision A, which no
  port shows (run r05).
- element 1's last-rejected-probe flag cleared in element 0's entry-0 round
  instead of its own. The search visits every element in every round, also
  a masked one, so the flag is cleared one cycle early and is never read in
  that cycle. A copy of the RTL with the mutant and a shadow of its flag,
  compared at each of 349 captures over the twelve runs, found no
  difference. A copy in which the flag is never cleared passed the limiter
  cases of that time, so a case was added in which element 1 reaches its
  last segment after a clip (commit 6c1badd); that copy fails it.

7. Not covered
==============

Metal density and metal fill are unchecked in revision B as in revision A.
The limiter awaits the customer's validation against their own models.
