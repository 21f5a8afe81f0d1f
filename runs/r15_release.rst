==========================================
r15: release sign-off of both revisions
==========================================

The sign-off command was run with its release bars on both revisions, in
the clean checkout of commit 22a203b, on the databases, netlists and GDS
that run r14 had built there. Nothing was rebuilt. The two runs were made
one after the other at 8 threads and took 21 and 24 minutes.

.. code-block:: text

   signoff run signoff/nlsolver.toml -j 8 --release --out build/signoff/release
   signoff run signoff/nlsolver_revb.toml -j 8 --release --out build/revb/signoff/release

1. Verdicts
===========

Both runs passed, and each report gives ``"release": true``. The last lines
were:

.. code-block:: text

   SIGNOFF PASS nlsolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 467 s
   SIGNOFF PASS nlsolver-revb: 31 passed; not applicable: rebuilt, levels, faults

At a release nothing may stand open, and neither configuration has a
pending row. The record check passed with 17 of 17 figures within 2% of
``runs/signoff.csv``, so the figures of run r14 hold unchanged: setup
+0.609 ns in both, hold +0.044 ns in revision A and +0.055 ns in revision
B.

2. What differs from run r14
============================

The release bars differ from a plain run in two points for this block, as
the DRC lines show.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1157 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

- The kit's extra DRC rules are left out at a release of over 10,000
  cells. Run r14 ran them on the same GDS files and found no marker.
- The kit's density rules are unchecked in both runs. No fill is drawn,
  and the chip's fill must cover the block (run r12 and section 8 of the
  integration notes).

The mutant survivors are those of run r14, with both bars met. In
revision A they are the Thevenin-word flag of ``rtl/lane.sv`` line 254,
and ``a_go`` and ``voltage_read_q`` stuck at 1. In revision B they are
the same two control mutants and the probe flag of ``lane_search.sv``
line 201.
