=================================================================
r27: lane gates and spare gates, first layout
=================================================================

The first attempt at the derivative's power goal put the two largest levers
of run r26 into one layout: a clock gate above each lane's inner gates
(``eco/revb4l_lane_gate.patch``) and a spare clock gate for each spare group
or pair of groups within 45 um (97 gates for 224 spare flops in 112
groups). The layout was built by ``make revb4l-finish`` from the working
tree of commit 3b79f0e with those two changes, and only sign-off's power
check was run on it (``signoff run signoff/nlsolver_revb_4l.toml --only
power``).

1. Result
=========

The workload fell from 26.86 mW (run r25) to 20.58 mW, 2.6 mW below the
goal of 24.2 mW. The following table compares the kinds of run r26's
breakdown.

==============================  ==========  ==========
Kind (mW)                       r25         r27
==============================  ==========  ==========
register clock pins             8.18        3.57
register data, internal         2.83        2.84
register outputs, switching     1.35        1.30
clock gates                     0.49        0.19
clock tree buffers and wires    6.08        4.20
logic                           5.11        5.66
SRAMs                           2.80        2.80
leakage                         0.02        0.02
total                           26.86       20.58
==============================  ==========  ==========

The four lanes' control units fell from 4.52 to 1.00 mW, and the lane
totals from 13.9 to 9.2 mW. The spare groups fell from 2.42 to 1.25 mW:
their flops' clock pins draw nothing, but 1.05 mW is left in the tree
that feeds the spare gates. The logic rose by 0.55 mW, of which the link-in
unit takes 0.11 mW and the pass-through 0.26 mW, in buffers that the
repair placed anew.

The lane gates are open for 13.4% to 20.5% of the workload's cycles, as
counted by the lane-gate property check. The locked testbench passed every
run at four lanes with iteration and step figures of 69 and 201 cycles,
and the property check passed every run, with the pivot failures of the
limits and limiter runs clearing the currents of an idle lane 11 times.

2. Layout
=========

The following figures are the flow's own.

==============================  ====================
Figure                          r27
==============================  ====================
cells after synthesis           67,167
placed utilization              57.1% (58.6% with spares)
spare groups, gates, area       112, 97, 30,114 um2 (2.61%)
setup and hold after the tree   +0.503, +0.036 ns
routed setup and hold           +0.550, +0.063 ns
cells, cell area routed         79,708, 1,240,041 um2
global-route overflow           5 edges one track over, none short
==============================  ====================

3. Cause of the spare tree's power
==================================

The tree builder hangs clock gates on leaves of their own, a gated
branch's delay earlier than the registers. It gathered the spare gates
onto such leaves with 2 to 6 gates each: ``clkbuf_leaf_92_clk_core``
drove the gates of groups 00, 09, 10 and 11, which lie up to 400 um
apart. The leaves that drive gates had a mean half-perimeter of 259 um
(8x drivers) and 381 um (16x drivers), up to 1.1 mm. Those nets switch
in every cycle. The next attempt shares a gate among up to four groups
and leaves the 16x cells out of the tree (run r28).

4. Not checked
==============

The own spare-gate check was written after this run and failed on a trial
layout of the same kind: with the gates opened by case analysis, 32 of 234
spare flops lay more than 0.15 ns from their neighbours at the slow
corner, up to 0.95 ns late, and 8 had negative hold slack when fed from
their nearest register. The rest of sign-off was not run.
