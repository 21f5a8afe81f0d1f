===============
nlsolver runs
===============

1. Table of runs
================

Every run that decided something is listed in the following table. Timing is
at the slow corner with 5% derates and 0.21 ns setup uncertainty. Placed runs
use estimated wires and ideal clocks. Area is standard-cell area without
macros.

===  ===========  =====  ======  ========  ========  ====  ========  ===  ===========  ======  ==========================
Run  Commit       LANES  Stage   WNS (ns)  TNS (ns)  Hold  Overflow  DRC  Area (um2)   Cells   Record
===  ===========  =====  ======  ========  ========  ====  ========  ===  ===========  ======  ==========================
r01  e9670a1      4      placed  +0.341    0         -     112 [1]   -    1,026,778    62,879  r01_r02_lane_count.rst
r02  e9670a1 [2]  3      placed  -0.103    -0.163    -     -         -    796,064      48,363  r01_r02_lane_count.rst
r03  3f4cdeb      3      placed  +0.374    0         -     -         -    826,468 [3]  48,363  r03_placed_three_lanes.rst
===  ===========  =====  ======  ========  ========  ====  ========  ===  ===========  ======  ==========================

[1] overflowed gcell edges of a trial global route outside the flow, 109 of
them on Metal5. [2] with the unit RTL of that hour and LANES = 3 set in a
copy. [3] after timing-driven placement, which adds repair buffers.

2. Other checks
===============

- The floorplan target check was run once on a copy of the r01 placement
  with one Thevenin bank turned to R0 and ``pt_out[0]`` moved to the west
  edge. It failed on both, as ``r04_floorplan_check_bad_input.rst`` shows.
- Mutants at commit 3f4cdeb: the bench caught enough mutants for both bars,
  with five survivors that are being answered with better tests
  (``r05_mutants.rst``).
