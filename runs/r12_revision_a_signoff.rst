=========================================
r12: revision A signed off again
=========================================

Revision A was rebuilt from synthesis to GDS with the flow of commit b85b417
and signed off in the working tree with ``make signoff-one`` and
``--record``. The sign-off command gave SIGNOFF PASS with 29 checks passed,
the die-area goal included, and the own checks passed. The figures below
come from that run. The clean-checkout sign-off of both revisions is run
r14.

1. Main figures
===============

The main figures against run r10 are listed in the following table.

==============================  ==============  ==============
Figure                          r10             r12
==============================  ==============  ==============
setup slack, func, slow         +0.553 ns       +0.609 ns
hold slack, fast                +0.032 ns       +0.044 ns
port skew, slow (sign-off)      0.432 ns        0.159 ns
clock skew (sign-off)           -               0.252 ns
global route overflow           4 edges         0
die area                        2,132,056 um2   2,132,056 um2
cells after routing             55,591          55,145
standard-cell area              870,302 um2     867,915 um2
static IR drop, worst rail      0.148%          0.118%
power, workload                 21.9 mW         21.4 mW
DRC markers                     0               0
==============================  ==============  ==============

The die-area goal of the specification is at most 2,135,000 um2.

2. Worst paths
==============

The worst setup paths of the functional mode at the slow corner, from the
sign-off command's timing facts (slack, endpoint, startpoint):

.. code-block:: text

   0.609  u_link_tx.u_port.g_gate[1].slice_q[10]/D      u_link_tx.lout_valid/Q
   0.764  g_lane[0].u_lane.u_mac_b.b_q[4]/D             g_lane[0].u_lane.u_mac_a.shift_stage_q/Q
   0.774  u_thev_store.g_bank[1].u_read...slice_q[24]/D u_thev_store.g_bank[1].u_bank.u_macro/A_DOUT[24]

The first is link_tx's hold of its output beat, whose enable fans out to 96
gated registers along the west edge. The third is the SRAM read path of
section 11.6.

The worst hold paths at the fast corner, the same in both modes:

.. code-block:: text

   0.044  g_lane[1].u_lane.z33_q[8]/SCD                 scan_in[5]
   0.047  g_lane[0].u_lane.u_table.u_segment.u_macro/A_DIN[46]
                                                        g_lane[0].u_lane.u_table.wdata_q[22]/Q
   0.057  u_cfg_front.u_hold.g_gate[0].slice_q[28]/D    cfg_wdata[28]

Hold is limited by the scan inputs into the first flop of each chain, then
by the SRAM data inputs and the register-port inputs, each a path from a
register or port that the tree reaches early into an end that it reaches
late. The flow repairs hold to 0.03 ns, so these ends sit just above it.

The scan shift mode's worst slacks are +6.150 ns setup at the slow corner
(u_cfg_front to u_cfg_back, the register port's holding registers) and
+0.044 ns hold at the fast corner, the scan input path above.

3. Ports
========

The worst slack of each interface group over the slow, typical and fast
corners of the functional mode is listed in the following table.

=================  ===========  ===========  ===============================
Group              Setup (ns)   Hold (ns)    Worst port, setup / hold
=================  ===========  ===========  ===============================
link in            +0.951       +0.068       lout_ready / lin_data[12]
link out           +1.889       +0.246       lout_data[51] / lout_nconv[2]
pass-through in    +2.977       +0.061       pt_in[25] / pt_in[87]
pass-through out   +2.371       +0.158       pt_out[32] / pt_out[185]
register port in   +9.987       +0.057       cfg_wdata[14] / cfg_wdata[28]
register port out  +9.594       +0.259       cfg_rdata[26] / cfg_rdata[19]
=================  ===========  ===========  ===============================

Setup is at the slow corner and hold at the fast corner in every group. The
port skew check's offsets are those of x12 in run r11, since the layout is
the same.

4. Units against the macros
===========================

``runs/units.png`` shows the legal placement after the clock tree, each
unit's cells in a colour of their own (``make picture-units``). Synthesis is
flat, so only registers keep their unit's name: every other cell takes the
unit of the nearest named cell in the netlist, over nets of up to 32 pins
and without clock, reset and scan-enable nets. The picture shows the
following.

- Lane 0 fills the south band from its two tables at the south-west to the
  east end, above lane 1's segment table too.
- Lane 1 fills the north-east quarter and the east end of the middle band
  around its voltage table. Its segment table stands in the south-east
  corner, under lane 0's logic, so its search loop runs 300 to 700 um north
  to the lane's logic.
- Lane 2 fills the north band from its tables at the north-west to the
  middle of the die.
- The sequencer, the Thevenin store and the register port sit in the middle
  of the die east of the Thevenin banks, between the three lanes. The link
  units and the first pass-through stage sit in the west strip, the second
  pass-through stage in the east strip.

Lane 1's segment table is the one macro far from its lane's logic. The
north-east corner, where a fourth lane's segment table would stand, is free
with three lanes. Timing meets with the search loop as placed, so the
macros were kept where the floorplan puts them.

5. Not covered
==============

The kit's density rules are not part of sign-off. They were run alone on
this GDS (the kit's DRC script with ``--density_only``, 14 minutes) and
failed, since no fill is drawn: Activ 31.7% against at least 35%, Metal1
to Metal5 between 14.2% and 28.9% against at least 35%, TopMetal1 7.9%
against at least 25%, and the fill windows of Metal2 to Metal5 (10 markers
each). The two mutant survivors
of run r05 remain (a_go and voltage_read_q stuck at 1, with mutants at 100%
and control mutants at 90%).
