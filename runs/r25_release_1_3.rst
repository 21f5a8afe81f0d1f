=====================================================
r25: release 1.3 signed off from a clean checkout
=====================================================

Run r25 ran ``make signoff`` at the Makefile's default settings
(``THREADS=4``) in a fresh clone of commit 7b90c73, with an empty build
folder and an empty HOME. It built revision A, revision B, the 150 MHz
speed grade and the four-lane derivative from synthesis to GDS, one after
the other, and ran the sign-off command, the own checks and the hand-off
views of each. The run took 2 h 18 min.

1. Results
==========

The results of every level are listed in the following table.

=====================================  ==================  ==================  ==================  ==================
Item                                   Revision A          Revision B          Speed grade         Derivative
=====================================  ==================  ==================  ==================  ==================
sign-off command                       SIGNOFF PASS, 30    SIGNOFF PASS, 31    SIGNOFF PASS, 31    SIGNOFF PASS, 31
                                       checks              checks              checks              checks
frozen check                           not applicable      pins, pin order     pins, pin order     pin order against
                                                           and outline         and outline         B, pass
                                                           against A, pass     against B, pass
record against ``runs/signoff.csv``    pass                pass                pass                pass
floorplan and scan targets             PASS                PASS                PASS                PASS, 57.1% placed
spare contents and spread              PASS, 112.4 um      PASS, 112.8 um      PASS, 107.3 um      PASS, 108.2 um
scan flush through eight chains        SCAN PASS           SCAN PASS           SCAN PASS           SCAN PASS
reset unknowns                         XPROP PASS          XPROP PASS          XPROP PASS          XPROP PASS
port-register skew, slow and fast      SKEW CHECK PASS     SKEW CHECK PASS     SKEW CHECK PASS     SKEW CHECK PASS
base layers against the digest         PASS, 107,121       PASS, 103,689       PASS, 104,518       PASS, 137,101
                                       cells               cells               cells               cells
hand-off views                         built               built               built               built
=====================================  ==================  ==================  ==================  ==================

2. Against revision B
=====================

The derivative is compared with revision B of run r17 in the following
table. Utilization is on the specification's basis, without and with the
spares. The derivative's figures are those of run r24, whose layout run
r25 rebuilt to the same base-layer digest, and its sign-off gave the same
record of figures.

=====================================  ====================  ====================
Figure                                 Revision B, r17       Derivative, r24/r25
=====================================  ====================  ====================
cells after synthesis                  51,471                67,675
cells after routing                    60,325                79,654
standard-cell area, final              951,889 um2           1,237,784 um2
die area                               2,132,056 um2         2,719,513 um2
utilization at the floorplan           55.0%, 56.3%          55.2%, 56.6%
utilization placed                     56.7%, 58.0%          57.1%, 58.5%
setup slack, every mode and corner     +0.701 ns             +0.447 ns
hold slack, every mode and corner      +0.026 ns             +0.057 ns
port registers from the mean           0.111 ns              0.213 ns
power, workload, typical               23.9 mW               26.9 mW
static IR drop, worst rail             0.111%                0.108%
DRC markers                            0                     0
global-route edges over the adjusted   1 at the first        3 at the route
capacity, none short of tracks         route, 0 routed       stage's route
iteration (ITERCYC)                    69 cycles             69 cycles
step, first beat in to last out        201 cycles            201 cycles
=====================================  ====================  ====================

3. Routed worst paths
=====================

The derivative's worst setup path at the slow corner is lane 2's
reciprocal loop, +0.447 ns. The data path of 5.77 ns through the
reciprocal's multiplier sets the slack:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_recip.operand_a_q[2]$_DFF_P_
   Endpoint: g_lane[2].u_lane.u_recip.quotient[8]$_DFF_P_
     1.7022 ^ g_lane[2].u_lane.u_recip.operand_a_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     2.1836 v g_lane[2].u_lane.u_recip.operand_a_q[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     7.9558   data arrival time
     8.8837 ^ g_lane[2].u_lane.u_recip.quotient[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.2100   clock uncertainty
    +0.0736   clock reconvergence pessimism
    -0.3446   library setup time
     0.4469   slack (MET)

The worst hold path at the fast corner is the register port's holding
register on ``cfg_wdata[4]``, +0.057 ns, with the port's minimum outside
delay of 0 ns. The link-in group, 208 registers, is the tightest port
group, +0.891 ns setup and +0.108 ns hold. The layout picture
``final_revb4l.png`` shows the routing density by layer, the grid, the ten
macros and the worst path.

4. Failed or unchecked
======================

- The equivalence of the final netlist with the RTL rests, for 976 of
  28,718 compare points in the multiply-accumulate units, on 20,000 random
  cycles, as sign-off's note says; the placed netlist is proved equivalent
  by eqcheck in CI.
- Six of the derivative's 20 control mutants survive (70%), above
  sign-off's bar; the four-lane workload was not extended to reach them.
- The SRAM read flops lie 104 to 697 um from their pins on average; the
  trial of run r24 that holds them at the pins was not signed off.
- No violation was left after routing, so no ECO stage ran on the
  derivative.
- The repeat of the layouts was seen on this machine only.
