==============================================================
r22: four-lane syntheses and the derivative's outline
==============================================================

The four-lane derivative takes a fixed outline, sized from revision A's
RTL at LANES = 4 and not from the revision B netlist that its flow loads.
Run r22 synthesized both at commit f895dc7: revision A's RTL with the
derivative's lane patch (``make revb4l-base``, which also runs revision
A's floorplan on it) and the derivative itself (``make revb4l-synth``).

1. Syntheses
============

The following table gives both syntheses at the slow corner beside the
first four-lane synthesis of the specification (section 11.1) and the
released three-lane netlists. Cells are standard cells without the SRAMs.
Cell area with scan flops counts every flop as its scan equivalent, as the
floorplan does.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          A, 3 lanes  B, 3 lanes  A, 4 lanes  A, 4 lanes  B, 4 lanes
                                (r17)       (r17)       first       r22         r22
==============================  ==========  ==========  ==========  ==========  ==========
cells                           47,674      51,471      62,879      62,777      67,675
registers                       6,385       6,890       7,924       8,149       8,822
clock gates                     162         178         191         207         228
logic cells                     41,127      44,403      -           54,421      58,625
cell area                       -           -           -           914,825     987,670
cell area with scan flops       795,527     858,728     1,026,778   1,033,424   1,116,077
SRAMs                           8           8           10          10          10
==============================  ==========  ==========  ==========  ==========  ==========

Revision A's RTL at four lanes has 0.65% more scan cell area than at the
first synthesis, from the register-port and lane-control changes made
since. Revision B's limiter adds 8.0% of cell area at four lanes, as at
three. The synthesis estimate met 7.35 ns by 0.01 ns (A) and 0.07 ns (B),
before any repair:

.. code-block:: text

   Note: [FLOW-040] 67685 cells, 8822 of them registers, area 1610723.6;
   the clock of 7.35 ns is met with 0.07 ns to spare

2. Outline
==========

Revision A's floorplan rule puts the scan cell area at 51% of the core
left free by the macros, at an aspect of 2:1, on the 0.48 um site and
3.78 um row grid. The ten macros take 623,053 um2 (six 256x48 of
70,851 um2 and four 256x32 of 49,488 um2).

.. code-block:: text

   Outline: cells 1033424 um2, macros 623053 um2, core 2302.1 x 1149.1 um
   Floorplan: cells 1033424 um2, macros 623053 um2, core 2645366 um2, utilization 51.1%

With the released margins of 10.08 um east and west and 11.34 um north and
south, that core gives a die of 2322.24 x 1171.80 um, 2,721,201 um2, which
is 1,201 um2 over the specification's 2,720,000 um2. The derivative's core
is therefore three site columns narrower. The figures are listed in the
following table.

==========================  ====================  ====================
Figure                      Revision A's rule     Derivative
==========================  ====================  ====================
core                        2302.08 x 1149.12 um  2300.64 x 1149.12 um
die                         2322.24 x 1171.80 um  2320.80 x 1171.80 um
die area                    2,721,201 um2         2,719,513 um2
base netlist (A, 4 lanes)   51.1%                 51.1% (51.14)
revision B at 4 lanes       55.2%                 55.2% (55.23)
==========================  ====================  ====================

The core and die are written as numbers into ``eco/revb4l_floorplan.tcl``.
The die is 487 um2 under the goal, so a later change to revision A's RTL
that grows its cell area does not move the derivative's outline.

3. Unchecked
============

The base netlist was only synthesized and floorplanned, not placed or
timed further. The cell count of both syntheses stays above the planned
33,500, which is listed in ``tb/pending``.
