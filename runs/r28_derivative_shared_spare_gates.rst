=================================================================
r28: shared spare gates and a tree without 16x cells
=================================================================

Run r27 left 1.05 mW in the leaves that feed the spare gates. Run r28
changed two things and redid the layout from the spare stage
(``make revb4l-finish``): a spare gate serves up to four groups within
180 um of its host group, one lattice pitch, up to the fanout of 8 (36
gates for 224 flops), and the tree builder is given buffers and inverters
up to 8x only (``eco/revb4l_tree.tcl``).

1. Tree settings
================

The tree settings were compared first, each from run r27's spare database
through the clock tree stage, with the flow's power estimate on the
workload's activity of run r27 (``flow/power_estimate.tcl``). The estimate
ranks settings only. The following table gives the results.

=====================================  ==========  ==========  ==========  ==========
Setting                                Tree cells  Clock, mW   Total, mW   Setup, ns
=====================================  ==========  ==========  ==========  ==========
r27's (16x allowed, max sink slew      2,276       4.81        20.59       +0.503
0.15 ns)
max sink slew 0.20 ns                  2,276       4.81        20.59       +0.503
buffers up to 8x, no inverters         2,004       4.42        20.44       +0.527
buffers and inverters up to 8x         2,434       4.36        20.28       +0.533
buffers up to 16x, no inverters        1,764       4.50        20.45       +0.593
=====================================  ==========  ==========  ==========  ==========

A looser sink slew changed nothing, because the leaves are bound by the
fanout of 8 and the skew target, not by slew. Without 16x cells the
leaves that gather clock gates are driven by 8x cells, and the estimate's
clock power fell by 0.45 mW. Run r26's breakdown had shown the 16x leaves
at 381 um of half-perimeter on average. The last estimate was found later
to give the layout's own new buffers the activity of unrelated cells of the
annotated run, so it now annotates only the cells that a layout keeps
from synthesis (run r29); its ranking of these settings was not repeated.

2. Result
=========

Sign-off's power check gave 19.70 mW, 0.88 mW below run r27. The
breakdown puts 0.80 mW of that in the spare groups, whose tree share fell
from 1.05 to 0.38 mW and whose gates from 0.20 to 0.07 mW, so the tree
settings gained about 0.1 mW of sign-off's figure, not the 0.45 mW of the
estimate.

==============================  ==========  ==========
Figure                          r27         r28
==============================  ==========  ==========
power, sign-off                 20.58 mW    19.70 mW
clock tree buffers and wires    4.20 mW     3.35 mW
spare groups                    1.25 mW     0.45 mW
spare gates                     97          36
spare area                      30,114 um2  27,789 um2
setup and hold after the tree   +0.503,     +0.536,
                                +0.036 ns   +0.031 ns
routed setup and hold           +0.550,     +0.513,
                                +0.063 ns   +0.061 ns
global-route overflow           5 edges     6 edges
                                over        over, none
                                            short
==============================  ==========  ==========

3. Spare flops left unbalanced
==============================

The own spare-gate check (``make revb4l-check-spare-gates``), run on this
tree with placement estimates, failed at both corners. With every spare
gate opened by case analysis, 121 of 224 spare flops lay more than 0.15 ns
from the mean of their eight nearest functional registers, most of them
0.3 to 0.5 ns early, and 84 had negative hold slack, down to -0.403 ns at
the fast corner, when fed from their nearest register. A gate that serves
four groups spans up to 180 um, so the tree builder put a buffer below it
and, counting that subtree, hung the gate on an early leaf. Leaving the
enables untied while the tree was built changed nothing: the tree stage
ended with the same cell count and slacks. Run r30 gives each group a gate
of its own, in place and open while the tree is built.
