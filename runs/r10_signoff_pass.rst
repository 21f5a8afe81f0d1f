======================================
r10: sign-off of revision A
======================================

A clean checkout of commit d79ee9c ran ``make signoff THREADS=8
SIGNOFF_JOBS=8``: the whole flow from synthesis, the whole sign-off, then the
project's own checks and the hand-off views. Every figure equals runs r07
and r09.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3008 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nlsolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FLOORPLAN TARGETS PASS
   SCAN PASS: 8 chains
   XPROP PASS

The skew report of the routed layout is quoted in the following table, in
ps, at the slow corner. For the two clocks the columns give the mean, earliest
and latest arrival at the registers, for the groups the mean and the spread
from it.

==================  ========  ==========  ==========
Clock or group      Mean      Earliest    Latest
==================  ========  ==========  ==========
clk_core (6303)     1634      1503        2041
clk_cfg (90)        557       547         564
link in             1910      -282        +131
link out            1852      -224        +135
pass-through in     1658      -34         +40
pass-through out    1662      -51         +22
register port in    561       -8          +2
register port out   552       -5          +9
==================  ========  ==========  ==========

Not covered by this run: metal density and metal fill, and revision B.
