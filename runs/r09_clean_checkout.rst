=============================================
r09: make signoff from a clean checkout
=============================================

A fresh clone of commit c2114c4, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8``: synthesis,
floorplan, placement, stitching, clock trees, routing, fill, GDS and the
whole sign-off, in about 55 minutes, most of it in the kit's DRC deck.

It reproduced run r07 figure for figure, since the flow repeats exactly at
a fixed thread count:

.. code-block:: text

   figures: bench_iter_cycles=69 bench_step_cycles=201 synth_cells=47674
            cell_area_um2=8.703e+05 power_mw=21.912 setup_slack_ns=0.55253
            hold_slack_ns=0.032181 wire_length_um=3.826e+06
   PASS  drc          3 of 3 items passed, 2994 s
   FAIL  record       nothing fails under the pending row nlsolver:record:
                      remove the row
         note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nlsolver (not signed off): 29 passed; failed: record

``runs/signoff.csv`` is the file that this run's ``--record`` wrote. With it
committed, the open-items list had no row left and was removed. The make
target then stopped before the own checks, so the recipe now runs them also
when sign-off fails.
