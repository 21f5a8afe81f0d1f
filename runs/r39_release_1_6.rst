=================================================================
r39: release 1.6, four levels from a clean checkout
=================================================================

Run r39 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit b68517f with an empty HOME. It built revision A, revision B, the
150 MHz grade and the four-lane derivative from synthesis to GDS with the
mended RTL, and ran the whole sign-off of each level, the own checks and
the hand-off views, in 1 h 56 min. Every level got SIGNOFF PASS. Two own checks
failed, and ``make`` returned 1: revision B's spare spread and the
derivative's spare gates. The run wrote the main figures of every level to
``runs/signoff.csv``, which sign-off compares from the next run on.

1. Sign-off
===========

The sign-off command's verdicts are listed in the following table. Each
time is from the start of the run and covers the level's layout stages,
its whole sign-off, own checks and views.

==================  ===================  ==============  ===================
Level               Verdict              Checks          Done after
==================  ===================  ==============  ===================
revision A          SIGNOFF PASS         29 passed       about 30 min
revision B          SIGNOFF PASS         30 passed       about 1 h 0 min
150 MHz grade       SIGNOFF PASS         30 passed       about 1 h 24 min
derivative          SIGNOFF PASS         30 passed       1 h 56 min
==================  ===================  ==============  ===================

The record check was not applicable, because the run wrote the figures
instead of comparing them. The four final layouts equal the base-layer
digests of run r38 cell for cell, so the working build's layouts repeated.

2. Figures
==========

The main figures of each level are listed in the following table, setup
at the slow corner and hold at the fast corner, over every mode.

=========================  ============  ============  ============  ============
Figure                     Revision A    Revision B    Grade         Derivative
=========================  ============  ============  ============  ============
setup slack                +0.433 ns     +0.581 ns     +0.210 ns     +0.542 ns
hold slack                 +0.038 ns     +0.018 ns     +0.015 ns     +0.055 ns
port registers at mean     0.132 ns      0.215 ns      0.105 ns      0.204 ns
workload power, typical    23.12 mW      24.24 mW      25.87 mW      20.03 mW
static IR drop, worst      0.099%        0.114%        0.106%        0.127%
cells after synthesis      47,564        51,324        52,122        67,861
mutants, all and control   100%, 90%     100%, 85%     100%, 85%     93.3%, 70%
=========================  ============  ============  ============  ============

Against release 1.5 (run r37), setup grew at revision A from +0.286 ns and
at the grade from +0.156 ns and at the derivative from +0.393 ns, and fell
at revision B from +0.701 ns, whose pass-through inputs hold the thinnest
margin of the three-lane levels at +0.018 ns. The derivative draws 20.03 mW
on the workload, 0.21 mW more than release 1.5's fix and within its goal
of 24.2 mW.
Revision A's mutant of ``beat2_q``, which survived the first sign-off of
the mended RTL, is caught. Revision B and the grade drew a new control
mutant, a constant of the phase compare in lane 1's search, which survives.

3. Own checks
=============

The own checks of each level are listed in the following table.

=======================  ============  ============  ============  ============
Check                    Revision A    Revision B    Grade         Derivative
=======================  ============  ============  ============  ============
floorplan targets        pass          pass          pass          pass
spares and spread        pass          fail          pass          pass
scan flush, 8 chains     pass          pass          pass          pass
reset unknowns           pass          pass          pass          pass
port-register skew       pass          pass          pass          pass
spare gates              -             -             -             fail
lane-gate property       -             -             -             pass
base layers              pass          pass          pass          pass
=======================  ============  ============  ============  ============

Revision B's spare check failed on one cell::

  FAIL a cell at (526, 886) um lies 120.0 um from the nearest spare dffr, over 115 um
  FLOORPLAN TARGETS FAIL: 1

Revision B's spare stage covers row tiles from the groups' centres, and a
group's flops can stand farther from that centre than its gates. The grade
measures the cover by kind (``eco/revb150_spares.tcl``). Run again from
revision B's placement with that measure in a scratch clone, the stage
added 5 groups, 91 in all, and every cell then lay within 107.1 um of a
spare dffr. The released flow of revision B was not changed after this
run, so the miss is listed in ``tb/pending`` as ``spare_spread``.

The derivative's spare-gate check failed at the slow corner and passed at
the fast corner::

  Skew:    worst offset +0.188 ns, spare_g49_dffrs against its neighbours' mean (3 of 228 beyond 0.150 ns)
  Result:  FAIL at the slow corner (3 failures)

Groups 48 and 49 hang on one leaf of the tree with group 79. The tree
stage's balance put them at +0.072 and +0.114 ns on placement estimates,
and routing made all three about 0.07 ns later. The miss is listed in
``tb/pending`` as ``spare_gates``.

4. Not checked
==============

- The check-spares target of revision B was not run in the working build
  of run r38, which is how its miss reached this run.
- The hand-off views were built at every level and not compared with any
  earlier release.
- CI ran beside this run from a fresh clone of commit b68517f and passed
  in 14.2 minutes.
