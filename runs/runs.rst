===============
nlsolver runs
===============

1. Table of runs
================

Every run that decided something is listed in the following table. Timing is
at the slow corner with 5% derates and 0.21 ns setup uncertainty. Placed runs
use estimated wires and ideal clocks. Area is standard-cell area without
macros.

===  ============  =====  ===========  ========  ========  =========  ========  ===  ===========  ==========  ==============================
Run  Commit        LANES  Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)   Cells       Record
===  ============  =====  ===========  ========  ========  =========  ========  ===  ===========  ==========  ==============================
r01  e9670a1       4      placed       +0.341    0         -          112 [1]   -    1,026,778    62,879      r01_r02_lane_count.rst
r02  e9670a1 [2]   3      placed       -0.103    -0.163    -          -         -    796,064      48,363      r01_r02_lane_count.rst
r03  3f4cdeb       3      placed       +0.374    0         -          -         -    826,468 [3]  48,363      r03_placed_three_lanes.rst
r06  30ba16b [4]   3      routed       +0.607    0         +0.030     -         0    855,207      54,859 [5]  r06_first_full_pass.rst
r07  332e2fa       3      routed       +0.553    0         +0.032     4 [6]     0    870,302      55,591 [5]  r07_full_pass_fixed.rst
r09  c2114c4       3      routed       +0.553    0         +0.032     4 [6]     0    870,302      55,591 [5]  r09_clean_checkout.rst
r10  d79ee9c       3      signed off   +0.553    0         +0.032     4 [6]     0    870,302      55,591 [5]  r10_signoff_pass.rst
r11  b85b417 [7]   3      routed       +0.802    0         +0.056     0         0    867,915      55,153 [5]  r11_route_overflow_port_skew.rst
r12  b85b417       3      signed off   +0.609    0         +0.044     0         0    867,915      55,145 [5]  r12_revision_a_signoff.rst
r13  22a203b B     3      partial      +0.609    0         +0.055     0 [8]     0    931,431      59,292 [5]  r13_revision_b_layout.rst
r14  22a203b       3      signed off   +0.609    0         +0.044     0         0    867,915      55,145 [5]  r14_clean_checkout_both.rst
r14  22a203b B     3      signed off   +0.609    0         +0.055     0 [8]     0    931,431      59,284 [5]  r14_clean_checkout_both.rst
r15  22a203b       3      release      +0.609    0         +0.044     0         0    867,915      55,145 [5]  r15_release.rst
r15  22a203b B     3      release      +0.609    0         +0.055     0 [8]     0    931,431      59,284 [5]  r15_release.rst
r16  9412197       3      record [9]   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r16_spare_cells.rst
r16  9412197 B     3      partial      +0.701    0         +0.026     0 [8]     -    951,889      60,325 [5]  r16_spare_cells.rst
r17  2d9fdb7       3      signed off   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r17_release_1_1.rst
r17  2d9fdb7 B     3      signed off   +0.701    0         +0.026     0 [8]     0    951,889      60,325 [5]  r17_release_1_1.rst
r18  c4f5699 [10]  3      routed       +0.609    0         +0.044     0         0    867,915      55,153 [5]  r18_revision_a_setup_trace.rst
r19  c4f5699 B     3      timed [11]   +0.017    0         +0.026     0 [8]     0    951,889      60,325 [5]  r19_speed_grade_analysis.rst
r19  dbbfaaf G     3      routed       +0.367    0         +0.064     14 [6]    0    963,648      61,764 [5]  r19_speed_grade_analysis.rst
r20  501a8c7 G     3      record [12]  +0.156    0         +0.037     9 [6]     0    960,344      61,762 [5]  r20_speed_grade_closure.rst
r21  4989b2b       3      signed off   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r21_release_1_2.rst
r21  4989b2b B     3      signed off   +0.701    0         +0.026     0 [8]     0    951,889      60,325 [5]  r21_release_1_2.rst
r21  4989b2b G     3      signed off   +0.156    0         +0.037     9 [6]     0    960,344      61,762 [5]  r21_release_1_2.rst
r22  f895dc7 [13]  4      synthesized  -         -         -          -         -    1,033,424    62,777      r22_four_lane_synthesis.rst
r22  f895dc7 D     4      synthesized  -         -         -          -         -    1,116,077    67,675      r22_four_lane_synthesis.rst
r23  f895dc7 D     4      routed [14]  +0.609    0         +0.042     6 [6]     0    1,237,020    79,174 [5]  r23_four_lane_first_layout.rst
r24  43d11b1 D     4      signed [15]  +0.447    0         +0.057     3 [6]     0    1,237,784    79,654 [5]  r24_four_lane_closure.rst
r25  7b90c73       3      signed off   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r25_release_1_3.rst
r25  7b90c73 B     3      signed off   +0.701    0         +0.026     0 [8]     0    951,889      60,325 [5]  r25_release_1_3.rst
r25  7b90c73 G     3      signed off   +0.156    0         +0.037     9 [6]     0    960,344      61,762 [5]  r25_release_1_3.rst
r25  7b90c73 D     4      signed off   +0.447    0         +0.057     3 [6]     0    1,237,784    79,654 [5]  r25_release_1_3.rst
r26  3b79f0e D     4      analysis     -         -         -          -         -    1,237,784    79,654 [5]  r26_derivative_power_breakdown.rst
r27  3b79f0e [4]   4      routed [16]  +0.550    0         +0.063     5 [6]     -    1,240,041    79,708 [5]  r27_derivative_lane_and_spare_gates.rst
r28  d496d3b [4]   4      routed [16]  +0.513    0         +0.061     6 [6]     -    1,241,050    79,526 [5]  r28_derivative_shared_spare_gates.rst
r29  d496d3b [4]   4      routed [17]  +0.685    0         +0.060     10 [6]    -    -            -           r29_derivative_read_flop_regions.rst
r30  38208a0 D     4      signed [18]  +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r30_derivative_spare_balance.rst
r31  38208a0       3      signed off   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r31_release_1_4.rst
r31  38208a0 B     3      signed off   +0.701    0         +0.026     0 [8]     0    951,889      60,325 [5]  r31_release_1_4.rst
r31  38208a0 G     3      signed off   +0.156    0         +0.037     9 [6]     0    960,344      61,762 [5]  r31_release_1_4.rst
r31  38208a0 D     4      signed off   +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r31_release_1_4.rst
r32  735872a D     4      layers [19]  +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r32_derivative_fix_start.rst
r33  f2137fa D     4      analysis     -         -         -          -         -    1,240,186    79,625 [5]  r33_derivative_fix_diagnosis.rst
r34  2bf9796 E     4      routed [20]  +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r34_derivative_fix_attempts.rst
r35  2bf9796 E     4      signed off   +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r35_derivative_fix_final.rst
r36  2a224d6       3      signed off   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r36_release_1_5_candidate.rst
r36  2a224d6 B     3      signed off   +0.701    0         +0.026     0 [8]     0    951,889      60,325 [5]  r36_release_1_5_candidate.rst
r36  2a224d6 G     3      signed off   +0.156    0         +0.037     9 [6]     0    960,344      61,762 [5]  r36_release_1_5_candidate.rst
r37  7aac768       3      signed off   +0.286    0         +0.045     1 [6]     0    886,777      56,354 [5]  r37_release_1_5.rst
r37  7aac768 B     3      signed off   +0.701    0         +0.026     0 [8]     0    951,889      60,325 [5]  r37_release_1_5.rst
r37  7aac768 G     3      signed off   +0.156    0         +0.037     9 [6]     0    960,344      61,762 [5]  r37_release_1_5.rst
r37  7aac768 D     4      signed off   +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r37_release_1_5.rst
r37  7aac768 E     4      signed off   +0.393    0         +0.058     1 [6]     0    1,240,186    79,625 [5]  r37_release_1_5.rst
r38  b68517f       3      routed [21]  +0.529    0         +0.043     3 [6]     0    888,381      56,293      r38_step_boundary_layouts.rst
r38  b68517f B     3      routed [21]  +0.642    0         +0.057     9 [6]     0    954,525      60,922      r38_step_boundary_layouts.rst
r38  b68517f G     3      routed [21]  +0.280    0         +0.061     7 [6]     0    959,941      61,715      r38_step_boundary_layouts.rst
r38  b68517f D     4      routed [21]  +0.563    0         +0.061     1 [6]     0    1,243,864    80,615      r38_step_boundary_layouts.rst
r39  b68517f       3      signed off   +0.433    0         +0.038     3 [6]     0    888,381      56,285      r39_release_1_6.rst
r39  b68517f B     3      signed off   +0.581    0         +0.018     9 [6]     0    954,525      60,914      r39_release_1_6.rst
r39  b68517f G     3      signed off   +0.210    0         +0.015     7 [6]     0    959,941      61,707      r39_release_1_6.rst
r39  b68517f D     4      signed off   +0.542    0         +0.055     1 [6]     0    1,243,864    80,605      r39_release_1_6.rst
r40  409fb2f B     3      routed [22]  +0.688    0         +0.060     5 [6]     0    954,988      60,473      r40_spare_misses.rst
r40  a64ca67 D     4      routed [22]  +0.502    0         +0.062     1 [6]     0    1,240,812    80,153      r40_spare_misses.rst
r41  3fdf54c       3      signed off   +0.433    0         +0.038     3 [6]     0    888,381      56,285      r41_release_candidate.rst
r41  3fdf54c B     3      failed [23]  +0.664    0         +0.024     5 [6]     0    954,988      60,465      r41_release_candidate.rst
r41  3fdf54c G     3      signed off   +0.210    0         +0.015     7 [6]     0    959,941      61,707      r41_release_candidate.rst
r41  3fdf54c D     4      signed off   +0.485    0         +0.059     1 [6]     0    1,240,812    80,143      r41_release_candidate.rst
r42  eb1d20e       3      signed off   +0.433    0         +0.038     3 [6]     0    888,381      56,285      r42_release_1_7.rst
r42  eb1d20e B     3      signed off   +0.457    0         +0.029     14 [6]    0    954,253      60,543      r42_release_1_7.rst
r42  eb1d20e G     3      signed off   +0.210    0         +0.015     7 [6]     0    959,941      61,707      r42_release_1_7.rst
r42  eb1d20e D     4      signed off   +0.485    0         +0.059     1 [6]     0    1,240,812    80,143      r42_release_1_7.rst
r43  d538491       3      signed off   +0.433    0         +0.038     3 [6]     0    888,381      56,285      r43_release_1_7_repeat.rst
r43  d538491 B     3      signed off   +0.457    0         +0.029     14 [6]    0    954,253      60,543      r43_release_1_7_repeat.rst
r43  d538491 G     3      signed off   +0.210    0         +0.015     7 [6]     0    959,941      61,707      r43_release_1_7_repeat.rst
r43  d538491 D     4      signed off   +0.485    0         +0.059     1 [6]     0    1,240,812    80,143      r43_release_1_7_repeat.rst
===  ============  =====  ===========  ========  ========  =========  ========  ===  ===========  ==========  ==============================

[1] overflowed gcell edges of a trial global route outside the flow, 109 of
them on Metal5. [2] with the unit RTL of that hour and LANES = 3 set in a
copy. [3] after timing-driven placement, which adds repair buffers. [4] RTL
of that commit with the stage scripts before they were committed. [5] after
the clock trees and repair, without fill; synthesis gives 47,674. [6] edges
one track over the reduced capacity, with free physical tracks; detailed
routing clean. Routed runs give the worst setup and hold over the slow,
typical and fast corners of sign-off. [7] trial x12 of the record, with the
scripts of that commit before they were committed; its timing is the
route stage's estimate. [8] at the route that detailed routing starts
from; the first global route left one edge one track over. "B" marks
revision B; every other run is revision A. [9] whole sign-off that failed
only on the record of figures, which was then renewed. [10] revision A
without the spare stage, from the stitched layout of release 1.1; setup
and hold from sign-off's slack check alone, DRC from the router. [11]
revision B's released layout timed by sign-off's timing checks against
the speed grade's constraints at 6.666 ns. [12] sign-off of every check
but DRC, LVS and mutants, which wrote the grade's record of figures. "G"
marks the 150 MHz speed grade of revision B, whose routed slack in r19 is
the flow's own extraction. [13] revision A's RTL at LANES = 4, the
derivative's outline basis; area with scan flops, from revision A's
floorplan. "D" marks the four-lane derivative of revision B. [14] whole
sign-off whose timing, DRC and LVS passed and whose function checks read
three-lane vectors; its pin order failed. [15] every check passed, power
and IR drop in a second run on the same layout. [16] the flow's own
routed timing; sign-off ran the power check alone. [17] trial b of three
layouts in a scratch folder, the flow's own timing. [18] sign-off of every
check but DRC, LVS, mutants and coverage, which wrote the derivative's
record of figures; the whole sign-off of its third attempt passed DRC and
LVS, and run r31 ran them on this layout. [19] the derivative's rebuild
checked against its cell digest and the new per-layer digest; its figures
are release 1.4's. [20] nine sets of clock pin moves on the routed
derivative, each judged by the own skew and spare-gate checks; the row
gives set 2, whose whole sign-off passed but for its record of figures.
"E" marks the metal-only fix of the four-lane derivative. [21] the mended
RTL in the working build, the flow's own timing of the functional mode and
the edges over at the last global route; sign-off's slack, electrical and
clock checks passed on each final layout. [22] the working build, the
flow's own timing of the functional mode and the edges over at the last
global route; no sign-off check ran on these layouts. [23] whole sign-off
that failed on one register output at 305.1 fF, over the capacitance limit
of 300 fF.

2. Other checks
===============

- The floorplan target check was run once on a copy of the r01 placement
  with one Thevenin bank turned to R0 and ``pt_out[0]`` moved to the west
  edge. It failed on both, as ``r04_floorplan_check_bad_input.rst`` shows.
- Mutants: the bench caught enough mutants for both bars from commit
  3f4cdeb on; better tests answered the survivors, and two that no port
  shows remain (``r05_mutants.rst``).
- The scan flush, the reset simulation and the skew report, each seen to
  fail on a broken input (``r08_own_checks.rst``).
- The port-register skew check, which replaced the skew report, failed on
  r10's routed layout with the link registers 407 ps after the clock's mean
  and passed from r11 on (``r11_route_overflow_port_skew.rst``).
- The kit's density rules, run alone on r12's GDS, failed without fill
  (``r12_revision_a_signoff.rst``).
- The base-layer check failed on a layout with one cell moved by one site,
  the floorplan target check with spares failed on a layout with one spare
  group removed, and the scan netlist step failed with a spare flop in a
  chain (``r16_spare_cells.rst``).
- The floorplan, spare and scan netlist checks, moved to the layout tool,
  each failed on a broken copy of a layout (``tools/README.rst``,
  section 2).
- The grade's spare check failed on its first layout with a cell 115.8 um
  from a spare flop, and its skew check on a later one with link-in
  registers 0.28 ns after the clock's mean (``r20_speed_grade_closure.rst``).
- The derivative's lane-gate property check failed on sources without a
  lane gate, with ``step_end`` dropped from the enable, with the drain cut
  to 4 and to 2 cycles, and on a run list without a pivot failure; the
  testbench alone caught only the missing ``step_end``
  (``r30_derivative_spare_balance.rst``, section 4).
- The spare-gate check failed on layouts with a gate moved onto the clock
  port's net, with one gate's enable left out of the case analysis, and
  with no spare gates, and on the derivative's layouts of runs r27, r28
  and r30 (section 4 of the same record).
- The floorplan target check failed on a layout with a flop of another
  group moved onto a spare gate, the read-net check on a routed layout with
  a stub of 1500 um on one read net, and the read-region script on a
  floorplan with one macro's read pins left open (same record).
- The per-layer digest failed on a copy of the derivative's layout with
  one Metal3 wire moved by a track, naming Metal3 alone, and on a moved
  via, a changed cell layout, broken digests and broken GDS files
  (``r32_derivative_fix_start.rst``).
- The move script refused a spare buffer's pin, a move across an inverter,
  a register moved from behind its clock gate, and a move that gave a net
  8 sinks; the floorplan target check failed on a layout with a spare
  buffer in the clock tree and on one with a functional register below a
  spare gate's clock buffer (``r34_derivative_fix_attempts.rst``).
- The scripts that route the touched nets failed on a missing net, a net
  still wired, a held net that lost its wiring or a pin, an antenna
  violation with the bridges turned off, and an injected short, and the
  splice on an unrouted net, a lost connection or rule and a cut DEF; the
  tests ran in a scratch folder outside the repository.
- The ``ci`` rule, which runs CI's branches side by side, failed with a
  missing target in its tests branch, in its layout branch and in the
  grade's branch in turn (``r37_release_1_5.rst``).
- The testbench's step-boundary tests failed on the RTL before the mends
  at every level where the defect stands, the monitor check of output
  beats before input beat 2 and the held beat 2 failed on a copy of the
  RTL with ``beat2_q`` held at 1, and the own skew check failed on
  revision B's first layout of the mended RTL with link-in registers 0.480
  ns after the clock's mean (``r38_step_boundary_layouts.rst``).
