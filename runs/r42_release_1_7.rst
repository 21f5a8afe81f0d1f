=================================================================
r42: release 1.7, four levels from a clean checkout
=================================================================

Run r42 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit eb1d20e with an empty HOME. It built revision A, revision B, the
150 MHz grade and the four-lane derivative from synthesis to GDS and ran
the whole sign-off of each level, the own checks and the hand-off views,
in 2 h 1 min. Every level got SIGNOFF PASS, every own check passed, and
``make`` returned 0. The run wrote the main figures of every level to
``runs/signoff.csv``.

1. Sign-off
===========

The sign-off command's verdicts are listed in the following table.

==================  ===================  ==============
Level               Verdict              Checks
==================  ===================  ==============
revision A          SIGNOFF PASS         29 passed
revision B          SIGNOFF PASS         30 passed
150 MHz grade       SIGNOFF PASS         30 passed
derivative          SIGNOFF PASS         30 passed
==================  ===================  ==============

Revision B's electrical check, which failed in run r41 on one register
output at 305.1 fF, passed with 40% of the capacitance limit kept in hand
at the route. The four final layouts equal the committed base-layer
digests, those of revision A and the grade from run r38, and those of
revision B and the derivative from runs r42 and r40.

2. Figures
==========

The main figures of each level are listed in the following table, setup
at the slow corner and hold at the fast corner, over every mode.

=========================  ============  ============  ============  ============
Figure                     Revision A    Revision B    Grade         Derivative
=========================  ============  ============  ============  ============
setup slack                +0.433 ns     +0.457 ns     +0.210 ns     +0.485 ns
hold slack                 +0.038 ns     +0.029 ns     +0.015 ns     +0.059 ns
port registers at mean     0.132 ns      0.194 ns      0.105 ns      0.214 ns
workload power, typical    23.12 mW      24.27 mW      25.87 mW      20.02 mW
static IR drop, worst      0.099%        0.095%        0.106%        0.134%
cells after synthesis      47,564        51,324        52,122        67,861
mutants, all and control   100%, 90%     100%, 85%     100%, 85%     93.3%, 70%
=========================  ============  ============  ============  ============

Revision B's setup slack fell from +0.581 ns in release 1.6 (run r39) and
+0.664 ns with the new spare cover (run r41) to +0.457 ns. With the larger
capacitance margin the route's repair inserted 424 buffers on 383 nets,
against 338 on 299, and the worst path lost 0.207 ns. The derivative's
setup slack fell from +0.542 ns (run r39) to +0.485 ns with its new tree
stage, and its worst spare flop now lies 0.122 ns from its neighbours.

3. Own checks
=============

The own checks of each level are listed in the following table.

=======================  ============  ============  ============  ============
Check                    Revision A    Revision B    Grade         Derivative
=======================  ============  ============  ============  ============
floorplan targets        pass          pass          pass          pass
spares and spread        pass          pass          pass          pass
scan flush, 8 chains     pass          pass          pass          pass
reset unknowns           pass          pass          pass          pass
port-register skew       pass          pass          pass          pass
spare gates              -             -             -             pass
lane-gate property       -             -             -             pass
base layers              pass          pass          pass          pass
=======================  ============  ============  ============  ============

Revision B's spare check and the derivative's spare-gate check, which run
r39 failed, passed::

  PASS spare dffr     within 107.1 um of every cell
  Skew:    worst offset +0.122 ns, spare_g105_dffrs against its neighbours' mean (0 of 228 beyond 0.150 ns)

4. Not checked
==============

- The hand-off views were built at every level and not compared with any
  earlier release.
- CI ran beside this run from a fresh clone of commit eb1d20e and passed
  in 13.8 minutes.
- Revision B's control mutant in lane 1's search, which survives, was
  shown by a lane-level equivalence proof outside the repository to change
  no output; that proof is not committed.
- The final pictures of revision B and the derivative
  (``runs/final_revb.png``, ``runs/final_revb4l.png``) were drawn from the
  working build's layouts, which equal run r42's digests; their slack is
  the flow's own.
