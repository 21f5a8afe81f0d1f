================================================================
r36: release 1.5's candidate from a clean checkout, three levels
================================================================

Run r36 ran ``make signoff`` at the Makefile's default settings in a fresh
clone of commit 2a224d6 with an empty HOME, on a machine that replaced the
one of runs r32 to r35. It rebuilt revision A, revision B and the 150 MHz
grade from synthesis to GDS, ran the whole sign-off of each, their own
checks and their hand-off views, and started the four-lane derivative. The
run was stopped at the end of the working session, before the derivative's
sign-off and before the metal fix's stage, so release 1.5 is not made. CI
ran beside it from a second fresh clone of the same commit.

1. Sign-off
===========

The sign-off command's verdicts are listed in the following table. Each
time is from the start of the run, and covers the level's layout stages,
its whole sign-off, own checks and views.

==================  ===================  ==============  ===================
Level               Verdict              Checks          Done after
==================  ===================  ==============  ===================
revision A          SIGNOFF PASS         30 passed       45 min
revision B          SIGNOFF PASS         31 passed       1 h 38 min
150 MHz grade       SIGNOFF PASS         31 passed       2 h 33 min
derivative          not reached          -               -
derivative's fix    not reached          -               -
==================  ===================  ==============  ===================

Each level took about 50 minutes here, against about 30 in run r31, and
much of it went to the single-threaded rule decks of the DRC check.

The own checks gave the following results.

==================================  ==========  ==========  ==========
Check                               A           B           Grade
==================================  ==========  ==========  ==========
floorplan targets and spares        pass        pass        pass
scan flush, 8 chains                pass        pass        pass
reset unknowns                      pass        pass        pass
port-register skew                  pass        pass        pass
base layers                         pass        pass        pass
views                               built       built       built
==================================  ==========  ==========  ==========

The layouts of revisions A and B and of the grade equal their committed
base-layer digests (107,121, 103,689 and 104,518 cells).

2. Continuous integration
=========================

``.ci/run`` from a fresh clone of commit 2a224d6 with an empty HOME passed
in 29 min 50 s, with this run beside it, and the fix's lock check passed
in it. The time
is under the limit of 30 minutes, and above the aim of 20 minutes; CI was
not timed alone on this machine.

3. What was not run
===================

- The derivative's rebuild, its sign-off, base-layer check and layer
  comparison, and the metal fix's stage, sign-off and own checks did not
  run in this clone. Their figures stay those of runs r31, r32 and r35,
  the fix's from the working build at commit 2bf9796, which differs from
  2a224d6 in run records and the tool table only.
- Release 1.5 waits for one run of ``make signoff`` that passes all five
  levels from a clean checkout.
