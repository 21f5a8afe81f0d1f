=============================================================
r19: speed grade, where the time goes at 6.666 ns
=============================================================

Before any change for the 150 MHz grade, run r19 timed revision B's
released layout against the grade's constraints and then laid revision
B's RTL out afresh at 6.666 ns with revision B's flow, so that any RTL
change could be sized from the paths that fail there. It used the
constraints of ``eco/revb150_constraints.patch`` (commit dbbfaaf) and the
flow without the grade's two layout steps, which came later (run r20).

1. Released revision B at 6.666 ns
==================================

Revision B was rebuilt from commit c4f5699 and matched its released
base-layer digest. Sign-off's timing checks then ran on it with the grade's
configuration (``-D layout=build/revb``), and every one passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  corners      12 of 12 items passed, 187 s
   PASS  slack        42 of 42 items passed, 187 s
   PASS  clocks       16 of 16 items passed, 329 s
   PASS  constrained  19 of 19 items passed, 329 s
   PASS  exceptions   3 of 3 items passed, 329 s
   PASS  sdc          21 of 21 items passed, 330 s
   figures: period_ns=6.666 setup_slack_ns=0.017243 hold_slack_ns=0.025502

The worst path is lane 2's reciprocal loop, from ``operand_a_q[13]`` to
``quotient[6]``. Each clk_core stage loses 0.684 ns against 136 MHz, and
revision B's own worst slack at 136 MHz was +0.701 ns, so this layout keeps
its margin only by 17 ps.

2. Revision B's RTL laid out at 6.666 ns
========================================

Synthesis and every layout stage ran on revision B's RTL with the grade's
constraints. The stages are listed in the following table. Slack at
placement and after the tree is the flow's estimate, routed slack its
extraction, all in the functional mode at the slow corner.

===============================================  =================
Figure                                           r19
===============================================  =================
cells after synthesis                            51,951
synthesis estimate of slack                      +0.16 ns
placed setup slack, utilization                  +0.221 ns, 57.3%
spare groups, share of placed cell area          86, 2.27%
setup and hold slack after the tree              +0.140, +0.031 ns
first global route, edges over adjusted          14 edges, 14 tracks,
capacity                                         all with free tracks
setup slack before and after repair at           -0.427, +0.401 ns
global route
routed setup and hold slack                      +0.367, +0.064 ns
cells after routing, standard-cell area          61,772, 963,648 um2
===============================================  =================

Every path that missed before repair at global route ended at a link-out
register (``u_link_tx.u_port``). The placed picture,
``runs/revb150_placed.png``, shows each unit's cells in a colour of their
own.

3. Worst path of each group
===========================

``flow/path_groups.tcl`` reported the worst clk_core setup path of each
group of registers at each stage, and ``flow/path_summary.py`` split it. The
slacks are listed in the following table. "Logic" is the placed netlist
timed without wires and with ideal clocks, and the last column is revision
B's released layout at 6.666 ns with the flow's extraction.

=================================  =======  ======  ======  ======  ==========
Group (ns)                         Logic    Placed  Tree    Routed  Released B
=================================  =======  ======  ======  ======  ==========
reciprocal loop                    +1.219   +0.475  +0.412  +0.367  +0.043
MAC operands and accumulation      +1.135   -0.069  +0.571  +0.484  +0.253
lane control                       +1.530   +0.021  +0.649  +0.551  +0.277
segment search                     +2.062   +1.041  +1.474  +0.750  +0.543
SRAM read                          +0.468   +0.415  +0.418  +0.409  +0.278
SRAM address and data              +5.018   +3.692  +2.267  +2.259  +2.896
step limiter                       +1.864   +0.365  +0.847  +0.894  +0.463
input ports                        +2.232   +0.387  +0.181  +1.006  +0.825
=================================  =======  ======  ======  ======  ==========

The groups within 0.4 ns of the period after routing are the reciprocal
loop and the SRAM read. Their worst routed paths divide as in the following
table. "Load" is the cell delay that the placed wires add to the logic,
"clock" the 5% derates on the shared clock path less the reconvergence
credit.

==============  ======  =====  =====  =====  =====  ===========  ======
Group (ns)      Logic   Load   Wire   Clock  Setup  Uncertainty  Slack
==============  ======  =====  =====  =====  =====  ===========  ======
reciprocal      4.882   0.840  0.003  0.020  0.344  0.210        +0.367
SRAM read       5.580   -      0.001  0.139  0.327  0.210        +0.409
==============  ======  =====  =====  =====  =====  ===========  ======

The reciprocal's worst routed path runs from ``operand_a_q[0]`` to
``operand_a_q[23]`` of lane 2 through 31 cells. Its delay divides by
function as in the following table.

====================================================  =====  ===========
Segment                                               Cells  Delay (ns)
====================================================  =====  ===========
clock to Q                                            1      0.442
operand sign and zero decode, to the buffer           7      1.099
partial products and carry-save sum                   11     2.115
carry-propagate sum                                   7      1.507
operand select into the register                      5      0.562
data path                                             31     5.725
====================================================  =====  ===========

The one path that missed at placement selects a MAC operand in lane 2,
from the schedule register ``u_ctrl.slot_q[28]`` to a partial-product
register of MAC B, through 22 cells. Its delay divides as in the following
table.

====================================================  =====  ===========
Segment                                               Cells  Delay (ns)
====================================================  =====  ===========
clock to Q                                            1      0.411
slot decode, to the buffer                            4      0.748
operand select                                        7      1.476
partial-product sum, to the xnor                      5      1.261
last five cells into the register                     5      2.108
wires                                                 -      0.028
data path                                             22     6.032
====================================================  =====  ===========

The last two cells drive 0.111 and 0.027 pF across to the partial-product
register and take 1.24 ns, so the miss is placement. The repair after the
tree sized and buffered them, and the path keeps +0.57 ns there.

The loop is logic. Its wires add 3 ps, and their load 0.84 ns, and the
same loop took 0.22 ns longer in revision B's released layout, which is
the spread that placement alone gives here. The MAC, lane control and
limiter groups lose over 1 ns of load at placement, which the repair after
the clock tree wins back. The SRAM read path carries no logic: clock to
DOUT takes 5.58 ns with the derate, and its slack rests on the capture
flop's setup and on the clock, whose capture flop was reached 0.17 ns
before the macro's clock pin.

4. Decision
===========

No group fails after placement, the tree or routing, and the reciprocal
loop keeps +0.367 ns, near the 0.4 ns spread that the review allowed for
placement. The cycle costs of the candidate RTL changes were written into
the specification's grade section first: a register inside the
reciprocal's loop would cost 12 to 15 cycles an iteration, beyond the 11
spare, and the cheaper changes were not needed. The RTL stays revision B's.
The margin is taken in the layout instead (run r20): the SRAM clock pins
move onto their capture flops' branch, and the spares are held firm after
run r18's finding.

5. Not run
==========

Sign-off ran only its timing checks on the released layout, and nothing on
this first layout, which was superseded by run r20. The global-route
overflow of 14 edges over the adjusted capacity left free physical tracks
on every edge, and detailed routing was clean.
