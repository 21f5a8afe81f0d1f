=====================================================================
r38: step-boundary mends, tests and new layouts of every level
=====================================================================

Run r38 took three step-boundary defects out of the RTL of every level,
added a directed test of each to the testbench, and laid out revision A,
revision B, the 150 MHz grade and the four-lane derivative again in the
working build, at commits 49311f7 to b68517f. The derivative's metal fix
of release 1.4's layout is not rebuilt, because the new derivative layout
carries the mends and its tree nets differ from those that the fix moved.

1. Defects and mends
====================

Each defect was shown by a directed simulation from the specification and
the interface description, at every input legal.

- A step in which no lane iterates (ITERLIM 0, or no element present)
  ended at edge 8, before its Thevenin fetch had returned in cycle 12 (15
  at four lanes). The next step then took the last words of that fetch as
  its own, and in the derivative a host read of the active bank that
  waited for the step end was answered with the fetch's word. The
  sequencer now starts the output beats only once the last fetched word is
  back (``fetched_q``).
- ``lin_ready`` fell for one cycle after the edge that accepted beat 0
  when a table, settings or EMASK access was waiting or ENABLE had just
  been cleared, and the waiting access then started together with the
  step. ``link_rx`` now holds ``lin_ready`` high once a beat with
  ``lin_first`` is taken at the frame's first position, and ``cfg_back``
  holds a waiting access in the cycle of ``step_start``.
- Revision B took LIMITER from CTRL at ``step_start``, one cycle after the
  sequencer had stopped following CTRL for ITERLIM. LIMITER now goes
  through the same register as ITERLIM.

2. Tests
========

Three tests were added to the testbench, each run at every level:
``fetch_overrun``, ``beat0_access`` and ``beat0_ctrl``. Sign-off's bench
runs them chained as ``+test=boundary`` (revision A) and
``+test=limiter,boundary`` (revision B's levels), since a bench may list
twelve runs at most. An access is landed on a planned clk_core edge through
a clk_cfg slot whose lag is first measured with a harmless access of the
same kind, and the test fails if beat 0 is not taken at the planned edge.
A monitor check in every test now fails when ``lin_ready`` falls inside a
frame or an output beat is offered before input beat 2 is accepted. The
results before and after the mends are listed in the following table, from
the simulator's first error line.

=============  ==================================  ==========================  ==========================
Level          fetch_overrun                       beat0_access                beat0_ctrl
=============  ==================================  ==========================  ==========================
revision A     fail (group 1 0cc99c, model         fail (lin_ready low one     pass, pass (no LIMITER;
               482c7a), then pass                  edge after beat 0), then    ITERLIM only)
                                                   pass
revision B     fail, then pass                     fail, then pass             fail (119998 for 080000),
                                                                               then pass
150 MHz grade  fail, then pass                     fail, then pass             fail, then pass
derivative     fail (every group; bank read        fail, then pass             fail in all four groups,
               0000bddd for 0002a561), then pass                               then pass
=============  ==================================  ==========================  ==========================

Sign-off's mutation run on revision A then left one new control mutant
alive: ``beat2_q`` held at 1, which only the fetch wait had covered. Beat 2
of every case step in which no lane iterates is now held back 40 cycles,
past the fetch, and the step must end after it. With the mutant the limits
run fails (output beat offered at edge 8052, before beat 2), and it passes
on the real RTL at revision A and at the derivative. Every testbench run
passes at all four levels: 14 at revision A and 15 at each of the others.

3. Layouts
==========

The first layouts of the mended RTL showed four faults of the flow, each
mended before the next run.

- Revision A computed its outline again from its cell area and gave 2049.6
  x 1035.7 um against the released 2051.0 x 1039.5 um, and the pin placer
  moved 693 of the 697 pins, since it follows the netlist's wires; the
  derivative's pins moved likewise (590 of 697). Both levels now place the
  released pins from lists that ``flow/pin_list.py`` wrote from the
  floorplans of release 1.5 (commit 7aac768) rebuilt here, and revision A's
  core is fixed at 4231 sites by 269 rows. The new floorplans' PINS
  sections equal release 1.5's in every line.
- At the computed outline the spare stage left tile 107,92 uncovered after
  three rounds and stopped. Up to six rounds are now allowed; at the
  released outline two suffice at every level.
- The port step found no gate above revision B's link-in registers,
  because the tree below the beat gates was built of inverters, and
  revision A's gates were estimated 0.109 ns late, below the step's
  trigger of 0.12 ns. Once routed, the link-in registers lay up to 0.480 ns
  (B) and 0.250 ns (A) after clk_core's mean by the own skew check. The
  step now passes inverters on its way up to a gate, moves from 0.05 ns
  late, and keeps a move unless it leaves a port register more than 0.12
  ns early.
- Revision B then missed hold by 0.004 ns on two pass-through inputs at
  sign-off's fast corner (``pt_in[10]``), which the layout tool's timing
  showed at +0.048 ns or more, and with a hold margin of 0.06 ns one
  register output read 303.9 fF against the 300 fF limit. Revision B's
  route stage now keeps 0.06 ns of hold and 25% of the capacitance limit
  in hand (``eco/revb_route.tcl``). Sign-off's slack, electrical and clock
  checks pass at every level.

The port-register offsets are listed in the following table, by the own
skew check at the slow corner, as the largest offset from clk_core's mean.

==================  ===========================  ==========================
Level               Before the step's mend       Final layout of r38
==================  ===========================  ==========================
revision A          +0.250 ns (link in)          +0.117 ns (pass-through
                                                 in), link in +0.081 ns
revision B          +0.480 ns (link in)          +0.180 ns (link in)
150 MHz grade       +0.173 ns (link in)          +0.091 ns (pass-through
                                                 in)
derivative          +0.188 ns (link in)          +0.188 ns (link in)
==================  ===========================  ==========================

The flow's own figures of the final layouts are listed in the following
table (the layout tool's extraction, worst of the functional mode).

==================  ==========  ==========  ==========  ============  ==========
Level               Setup (ns)  Hold (ns)   Cells       Spare groups  Spare area
==================  ==========  ==========  ==========  ============  ==========
revision A          +0.529      +0.043      56,293      85            2.43%
revision B          +0.642      +0.057      60,922      86            2.29%
150 MHz grade       +0.280      +0.061      61,715      92            2.42%
derivative          +0.563      +0.061      80,615      114           2.70%
==================  ==========  ==========  ==========  ============  ==========

Synthesis gives 47,572 cells (A), 51,332 (B), 52,130 (grade) and 67,871
(derivative). The base-layer digests of all four final layouts were
written again from this run.

4. What missed or was not checked
=================================

- In the derivative 3 of 228 spare flops (groups 48 and 49) lie up to
  0.188 ns after the mean of their neighbours at the slow corner with
  their gates opened, over the target of 0.15 ns, with hold margin at both
  corners. The tree's spare-gate balance judges the gates on placement
  estimates. Three sets of clock pin moves were estimated on the first
  derivative layout (``make revb4l-move-estimate``), and each pushed
  another group or the link control registers beyond the window, so no
  metal fix was made. Listed in ``tb/pending`` as ``spare_gates``.
- The derivative's metal fix (level ``nlsolver-revb-4l-eco1``) is not
  rebuilt; its moves name nets of release 1.4's tree. Its scripts, moves,
  layer digest and sign-off configuration stay in the tree and run at
  commit 7aac768.
- Whole sign-off ran only on a revision A layout that was later replaced
  (it passed 29 checks); the layouts above were judged by sign-off's
  slack, electrical and clock checks alone. The whole sign-off of every
  level is run r39's.
- The mutant of ``beat2_q`` was tried at revision A and the derivative
  only, on the limits run, and the kind of step with no element present in
  any lane is not held back.
