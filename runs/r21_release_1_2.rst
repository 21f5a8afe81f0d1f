=====================================================
r21: release 1.2 signed off from a clean checkout
=====================================================

Run r21 ran ``make signoff`` at the Makefile's default settings
(``THREADS=4``) in a fresh clone of commit 4989b2b, with an empty build
folder and an empty HOME. It built revision A, revision B and the 150 MHz
speed grade from synthesis to GDS, one after the other, and ran the
sign-off command, the own checks and the hand-off views of each. The run
took 2 h 0 min.

1. Results
==========

The results of every level are listed in the following table. Each level's
sign-off gave the figures of its record in ``runs/signoff.csv``: revision
A +0.286 ns setup and +0.045 ns hold, revision B +0.701 ns and +0.026 ns,
and the grade +0.156 ns and +0.037 ns at 26.3 mW.

=====================================  ====================  ====================  ====================
Item                                   Revision A            Revision B            Speed grade
=====================================  ====================  ====================  ====================
sign-off command                       SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31
                                       checks                checks                checks
frozen pins, pin order and outline     not applicable        pass, against A       pass, against B
record against ``runs/signoff.csv``    pass                  pass                  pass
floorplan and scan targets             FLOORPLAN TARGETS     FLOORPLAN TARGETS     FLOORPLAN TARGETS
                                       PASS                  PASS                  PASS, 57.3% placed
spare contents and spread              FLOORPLAN TARGETS     FLOORPLAN TARGETS     FLOORPLAN TARGETS
                                       PASS, 112.4 um        PASS, 112.8 um        PASS, 107.3 um
scan flush through eight chains        SCAN PASS             SCAN PASS             SCAN PASS
reset unknowns                         XPROP PASS            XPROP PASS            XPROP PASS
port-register skew, slow and fast      SKEW CHECK PASS       SKEW CHECK PASS       SKEW CHECK PASS,
                                                                                   +220 ps worst
base layers against the digest         BASE LAYERS PASS,     BASE LAYERS PASS,     BASE LAYERS PASS,
                                       107,121 cells         103,689 cells         104,518 cells
hand-off views                         ``build/views``       ``build/revb/views``  ``build/revb150/views``
=====================================  ====================  ====================  ====================

2. Before and after
===================

The speed grade is compared with revision B of run r17 in the following
table. Utilization is on the specification's basis, without and with the
spares.

====================================  ====================  ====================
Figure                                Revision B, r17       Speed grade, r21
====================================  ====================  ====================
clk_core period                       7.35 ns               6.666 ns
cells after synthesis                 51,471                51,943
cells after routing                   60,325                61,762
standard-cell area, final             951,889 um2           960,344 um2
spare groups, share of placed cells   84, 2.24%             92, 2.43%
utilization at the floorplan          55.0%, 56.3%          55.1%, 56.5%
utilization placed                    56.7%, 58.0%          57.3%, 58.6%
setup slack, func, slow               +0.701 ns             +0.156 ns
hold slack, every mode and corner     +0.026 ns             +0.037 ns
port registers from the mean          0.111 ns              0.241 ns
power, workload, typical              23.9 mW               26.3 mW
static IR drop, worst rail            0.111%                0.161%
DRC markers                           0                     0
iteration (ITERCYC)                   69 cycles             69 cycles
step, first beat in to last out       201 cycles            201 cycles
====================================  ====================  ====================

3. Routed worst paths
=====================

The grade's worst setup path at the slow corner selects a MAC operand in
lane 2, +0.156 ns. The schedule register and the partial-product register
are clocked through different gates, and the data path of 5.86 ns sets the
slack:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_ctrl.slot_q[28]$_DFF_PP0_
   Endpoint: g_lane[2].u_lane.u_mac_b.u_partial.g_gate[0].slice_q[22]$_DFF_P_
     1.8012 ^ g_lane[2].u_lane.u_ctrl.slot_q[28]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     2.1817 ^ g_lane[2].u_lane.u_ctrl.slot_q[28]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     7.6589   data arrival time
     8.4303 ^ g_lane[2].u_lane.u_mac_b.u_partial.g_gate[0].slice_q[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.0515   clock reconvergence pessimism
    -0.4564   library setup time
     0.1565   slack (MET)

The next is lane 0's reciprocal, from ``operand_a_q[14]`` to
``quotient[21]``. The SRAM reads, which kept +0.41 ns in run r19, now keep
+0.86 ns by the flow's extraction, since their capture flops are clocked
after their macros. ``runs/final_revb150.png`` shows the grade's routed
layout with its worst path.

4. Not run or left open
=======================

- Revision A's and B's layouts equal those of release 1.1, so their
  figures are those of run r17, and their routed worst paths are
  unchanged.
- The grade's capture flops are not held at their SRAMs' pins, its first
  global route leaves 9 gcell edges one track over the adjusted capacity
  with free tracks, and its spares take 2.43% of the placed cell area
  (run r20).
- The grade's setup margin, +0.156 ns, is smaller than the 0.2 ns that
  placement alone moved the reciprocal loop in run r19.
- The repeat of each layout was seen on this machine only.
- No fill is drawn, and the rule for a metal-only fix was not exercised.
