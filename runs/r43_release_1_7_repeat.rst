=================================================================
r43: release 1.7 repeated on a replaced machine
=================================================================

Run r43 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit d538491 with an empty HOME, on a replaced machine with 15 cores.
That commit differs from release 1.7 only in the specification, the
integration notes, the README and run records. It built revision A,
revision B, the 150 MHz grade and the four-lane derivative from synthesis
to GDS and ran the whole sign-off of each level, the own checks and the
hand-off views, in 1 h 23 min. CI ran beside it from a second fresh clone
of the same commit.

1. Results
==========

The verdicts are listed in the following table.

==================  ===================  ==============
Level               Verdict              Checks
==================  ===================  ==============
revision A          SIGNOFF PASS         29 passed
revision B          SIGNOFF PASS         30 passed
150 MHz grade       SIGNOFF PASS         30 passed
derivative          SIGNOFF PASS         30 passed
==================  ===================  ==============

Every own check passed and ``make`` returned 0. The four final layouts
equal the committed base-layer digests::

  BASE LAYERS PASS 104768 cells of build/flow/final.def match checks/base_layers/nlsolver.txt
  BASE LAYERS PASS 103366 cells of build/revb/flow/final.def match checks/base_layers/nlsolver-revb.txt
  BASE LAYERS PASS 104273 cells of build/revb150/flow/final.def match checks/base_layers/nlsolver-revb-150.txt
  BASE LAYERS PASS 136562 cells of build/revb4l/flow/final.def match checks/base_layers/nlsolver-revb-4l.txt

The record of figures that the run wrote is byte for byte the committed
``runs/signoff.csv`` of run r42, so every figure of release 1.7 repeated.
CI passed in 9.9 minutes with the sign-off running beside it.

2. Not checked
==============

- The reset-width sentences that commit ae6d362 corrected in the
  specification and integration notes were not simulated here.
- The machine is of the same kind as those of runs r40 and r42.
