=================================================================
r37: release 1.5, five levels signed off from a clean checkout
=================================================================

Run r37 ran ``make signoff`` at the Makefile's default settings in a fresh
clone of commit 7aac768 with an empty HOME, on the machine of run r36. It
built revision A, revision B, the 150 MHz grade and the four-lane
derivative from synthesis to GDS, rebuilt the derivative's metal fix on
the derivative's final layout, and ran the whole sign-off of each level,
the own checks and the hand-off views, in 2 h 27 min. Every level got
SIGNOFF PASS, every own check passed, and ``make`` returned 0. Commit
7aac768 differs from the fix's commit 2bf9796 in run records, the tool
table and the README only, so release 1.5 is commit 7aac768.

1. Sign-off
===========

The sign-off command's verdicts are listed in the following table. Each
time is from the start of the run and covers the level's layout stages,
its whole sign-off, own checks and views.

==================  ===================  ==============  ===================
Level               Verdict              Checks          Done after
==================  ===================  ==============  ===================
revision A          SIGNOFF PASS         30 passed       24 min
revision B          SIGNOFF PASS         31 passed       51 min
150 MHz grade       SIGNOFF PASS         31 passed       1 h 18 min
derivative          SIGNOFF PASS         31 passed       1 h 52 min
derivative's fix    SIGNOFF PASS         31 passed       2 h 27 min
==================  ===================  ==============  ===================

Each level took 24 to 35 minutes here, against about 50 in run r36 on a
machine of the same size. The fix's stage ran in 33 s and its whole
sign-off in 28 min 40 s, in which the DRC check was the last to end.

The own checks gave the following results.

==================================  ======  ======  ======  ==========  ==========
Check                               A       B       Grade   Derivative  Fix
==================================  ======  ======  ======  ==========  ==========
floorplan targets and spares        pass    pass    pass    pass        pass
scan flush, 8 chains                pass    pass    pass    pass        pass [1]
reset unknowns                      pass    pass    pass    pass        -
port-register skew                  pass    pass    pass    - [2]       pass
spare gates                         -       -       -       - [2]       pass
lane-gate property                  -       -       -       pass        pass
base layers                         pass    pass    pass    pass        pass
layer comparison                    -       -       -       pass        pass [3]
equivalence with the start          -       -       -       -           pass [4]
views                               built   built   built   built       built
==================================  ======  ======  ======  ==========  ==========

[1] with the start's chain report. [2] moved to the fix in release 1.5.
[3] 25 layers equal and 9 changed, each allowed; the start passed with all
34 layers equal to the digest of release 1.4. [4] the fix's final netlist
against the start's placed netlist, which the start's own equivalence run
proves equal to the RTL, with the scan outputs taken off both sides.

The layouts of revisions A and B, the grade and the derivative equal their
committed base-layer digests (107,121, 103,689, 104,518 and 135,966
cells), and the fix's final layout equals the derivative's.

2. The fix against run r35
==========================

The fix's figures from this clean checkout equal those of run r35 in the
working build. The following lines are from this run's reports.

.. code-block:: text

   SIGNOFF PASS nlsolver-revb-4l-eco1: 31 passed; not applicable: rebuilt, levels, faults
   power_mw=19.82  setup_slack_ns=0.39288  hold_slack_ns=0.057872
   port_skew_ns=0.1648  nets_rerouted=10  ir_drop_pct=0.1218
   link in   slow: port -104/+85 ps, clock -35/+154 ps   SKEW CHECK PASS
   link in   fast: port  -47/+49 ps, clock  -8/+88 ps    SKEW CHECK PASS
   Skew:  worst offset +0.140 ns, spare_g32_dffrs (0 of 230 beyond 0.150 ns)   slow
   Hold:  worst slack 0.106 ns at spare_g94_dffrs/D (0 of 230 below 0)          slow
   Skew:  worst offset +0.089 ns, spare_g05_dffrs (0 of 230 beyond 0.150 ns)   fast
   Hold:  worst slack 0.014 ns at spare_g94_dffrs/D (0 of 230 below 0)          fast
   LAYER DIGEST PASS 25 layers equal, 9 changed and allowed (Metal1, Metal2,
     Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5)

The shape counts of the nine changed layers equal run r35's. The layout
picture and the picture of the moved clock pins, rebuilt from this run
with ``make revb4l-eco1-picture-final revb4l-eco1-picture-eco``, are byte
for byte those committed from run r35 (``final_revb4l_eco1.png`` and
``revb4l_eco1_pins.png``).

.. image:: final_revb4l_eco1.png
   :width: 600
   :alt: the fix's routed layout with its track use, grid and worst setup path

3. Continuous integration
=========================

CI had taken 29.8 minutes at commit 2a224d6 beside run r36, as a serial
make of every level's tests and flows. Commit f34fca7 splits it into four
branches side by side, each a serial make with its own log: the tests of
the models and benches, revisions A and B to their final layouts, and then
the grade's and the derivative's placement. ``.ci/run`` from a fresh clone
of f34fca7 with an empty HOME passed in 10 min 11 s with this run beside
it. The tests branch set the time (10.2 min), the layout branch of
revisions A and B ended after 5.0 min, and the grade and the derivative
after 5.9 and 6.4 min. Alone, from a fresh clone of commit 98f82d4, which
adds this record, it passed in 10 min 15 s with the same branch times
within 0.3 min.

The new rule was seen to fail when any one branch fails. With a missing
target in the tests branch, in the layout branch and in the grade's
branch in turn, ``make ci`` printed ``CI FAIL`` and returned 2 each time,
and the branches that could run still ran and printed their logs.

Commit f34fca7 changes the ``ci`` rule only. ``make -n signoff`` in fresh
clones of 7aac768 and of f34fca7 gave the same commands, apart from the
Makefile's line numbers in make's messages.

4. What was not run
===================

- The fix's power stays 8 uW above release 1.4's 19.81 mW, listed in
  ``tb/pending`` as ``eco1_power``; the other pending rows are those of
  release 1.4.
- The fix's final netlist is not proved against the RTL directly, as in
  run r35.
- Repeatability across machines was not checked here; this run and run
  r36 ran on one kind of machine, and the rebuilt layouts equal the
  digests written on the earlier one.
