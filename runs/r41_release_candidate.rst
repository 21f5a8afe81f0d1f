=================================================================
r41: release candidate, revision B over the capacitance limit
=================================================================

Run r41 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 3fdf54c with an empty HOME, the layouts of run r40. It built all
four levels from synthesis to GDS in 1 h 51 min. Revision A, the grade and
the derivative got SIGNOFF PASS, and every own check passed at every
level, the two misses of run r39 included. Revision B failed sign-off's
electrical check on one pin, and ``make`` returned 2.

1. Revision B's miss
====================

Sign-off's electrical check read one register output over the
capacitance limit in both modes at the slow corner::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.g_voc[1].voc_reg[18]$_DFF_P_/Q 305.1 fF (at most 300)
  SIGNOFF FAIL nlsolver-revb (not signed off): 29 passed; failed: electrical

The net runs from the register at (397, 714) um to a gate at (586, 348) um
and one scan input beside it. The router took it north to y = 860 um,
east along Metal5 to x = 766 um and south on Metal4 to the gate, about
1.2 mm of wire for a span of 560 um. Revision B's route had kept 25% of
the limit in hand since run r38, when another register output read
303.9 fF with 15%. The repair at the global route judges the layout
tool's own estimate, which reads such a net lower than sign-off's
extraction. Commit e903055 keeps 40% in hand, and sign-off's parasitics,
electrical and slack checks passed on the new layout in the working
build. Run r42 signs it off from a clean checkout.

2. Figures
==========

The figures of the three levels that passed are listed in the following
table, setup at the slow corner and hold at the fast corner. Revision A's
and the grade's layouts equal those of run r39, and so do their figures.

=========================  ============  ============  ============
Figure                     Revision A    Grade         Derivative
=========================  ============  ============  ============
setup slack                +0.433 ns     +0.210 ns     +0.485 ns
hold slack                 +0.038 ns     +0.015 ns     +0.059 ns
port registers at mean     0.132 ns      0.105 ns      0.214 ns
workload power, typical    23.12 mW      25.87 mW      20.02 mW
static IR drop, worst      0.099%        0.106%        0.134%
spare flops, worst offset  -             -             +0.122 ns
mutants, all and control   100%, 90%     100%, 85%     93.3%, 70%
=========================  ============  ============  ============

Revision B's spare check passed with every cell within 107.1 um of a
spare dffr, and the derivative's spare-gate check passed at both corners.

3. Not checked
==============

- The record of figures that this run wrote was not committed, because
  revision B failed.
- CI ran beside this run from a fresh clone of commit 3fdf54c and passed
  in 12.7 minutes.
