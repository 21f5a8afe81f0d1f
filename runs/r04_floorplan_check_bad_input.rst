========================================
r04: floorplan target check, bad input
========================================

The floorplan target check (``checks/floorplan_targets.tcl``) was run on a
copy of the r01 placed DEF with two faults put in by hand: the upper
Thevenin bank turned from MX to R0, and ``pt_out[0]`` moved to the west edge.

.. code-block:: text

   FAIL macro u_thev_store.g_bank\[1\].u_bank.u_macro is R0, its pins must face the logic (MX)
   FAIL port pt_out[0] on the west edge, expected east
   FLOORPLAN TARGETS FAIL: 2
   exit 1

On the unchanged DEF the same check passed. Its first version also failed on
259 cells that overlapped macros after global placement, which is normal
before legalization, so the keep-out is now checked on the rows, which the
floorplan cuts 20 um short of every macro.
