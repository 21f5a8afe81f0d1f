=============================================================
r17: release 1.1, both revisions signed off from a clean checkout
=============================================================

Commit 2d9fdb7 was cloned into an empty folder, with an empty build folder
and an empty home, and ``make signoff`` was run there at the Makefile's
defaults, so ``THREADS`` was 4 and only synthesis and the layout scripts'
own setting of 8 threads applied to the layout. It built revision A from
synthesis to GDS, signed it off, ran its own checks, compared its final
layout with the committed base-layer digest and wrote its views, then did
the same for revision B, whose floorplan read revision A's final layout
just built. The run took 2 hours 11 minutes, most of it in the two sign-off runs.

1. Verdicts
===========

The command's last lines for the two revisions were:

.. code-block:: text

   SIGNOFF PASS nlsolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   BASE LAYERS PASS 107121 cells of build/flow/final.def match checks/base_layers/nlsolver.txt
   SIGNOFF PASS nlsolver-revb: 31 passed; not applicable: rebuilt, levels, faults
   BASE LAYERS PASS 103689 cells of build/revb/flow/final.def match checks/base_layers/nlsolver-revb.txt

The sign-off command's verdicts and the own checks are listed in the
following table.

=====================================  ==============================  ==============================
Item                                   Revision A                      Revision B
=====================================  ==============================  ==============================
sign-off command                       SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
frozen pins, pin order and outline     not applicable                  pass, 0 changes
record against ``runs/signoff.csv``    pass                            pass
floorplan and scan targets             FLOORPLAN TARGETS PASS          FLOORPLAN TARGETS PASS
spare contents and spread              FLOORPLAN TARGETS PASS          FLOORPLAN TARGETS PASS
scan flush through eight chains        SCAN PASS, 172 spare flops      SCAN PASS, 168 spare flops
                                       outside the chains
reset unknowns                         XPROP PASS                      XPROP PASS
port-register skew, slow and fast      SKEW CHECK PASS                 SKEW CHECK PASS
base layers against the digest         BASE LAYERS PASS, 107,121       BASE LAYERS PASS, 103,689
                                       cells
hand-off views                         built in ``build/views``        built in ``build/revb/views``
=====================================  ==============================  ==============================

Both rebuilt layouts equal the digests written from run r16's layouts,
which were built in another folder at ``THREADS=8``. The layout therefore
no longer depends on the make variable.

2. Before and after
===================

The main figures of the run are listed in the following table against run
r14 of release 1.0. Utilization is on the specification's basis at the
floorplan, without and with the spares, which are placed later.

==================================  ==============  ==============  ==============  ==============
Figure                              A, r14          A, r17          B, r14          B, r17
==================================  ==============  ==============  ==============  ==============
cells after synthesis               47,674          47,674          51,471          51,471
cells after routing                 55,145          56,354          59,284          60,325
spare groups and cells              none            86, 1,204       none            84, 1,176
standard-cell area, final           867,915 um2     886,777 um2     931,431 um2     951,889 um2
spare area, share of placed cells   -               20,285 um2,     -               19,813 um2,
                                                    2.46%                           2.24%
utilization without spares          50.9%           50.9%           55.0%           55.0%
utilization with spares             -               52.2%           -               56.3%
setup slack, func, slow             +0.609 ns       +0.286 ns       +0.609 ns       +0.701 ns
hold slack, every mode and corner   +0.044 ns       +0.045 ns       +0.055 ns       +0.026 ns
port registers from the mean        0.159 ns        0.190 ns        0.183 ns        0.111 ns
power, workload, typical            21.4 mW         23.0 mW         22.7 mW         23.9 mW
static IR drop, worst rail          0.118%          0.173%          0.101%          0.111%
DRC markers                         0               0               0               0
mutants, all and control            96.7%, 90%      100%, 90%       100%, 85%       100%, 85%
line and branch coverage            99.8%, 98.8%    99.8%, 98.8%    99.8%, 98.8%    99.8%, 98.8%
==================================  ==============  ==============  ==============  ==============

3. Routed worst paths
=====================

The worst setup path of revision A at the slow corner is lane 1's
reciprocal loop, +0.286 ns. Its launch and capture clocks pass the same
clock gate (``u_icg_operand``), so the loop's slack rests on its data path
of 6.46 ns:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_recip.operand_a_q[16]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_recip.operand_a_q[18]$_DFF_P_
     1.0342 ^ g_lane[1].u_lane.u_recip.u_icg_operand.u_cell/GCLK (sg13g2_slgcp_1)
     1.5575 ^ g_lane[1].u_lane.u_recip.operand_a_q[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2.0117 v g_lane[1].u_lane.u_recip.operand_a_q[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     8.0201   data arrival time
     8.7629 ^ g_lane[1].u_lane.u_recip.operand_a_q[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.1304   clock reconvergence pessimism
    -0.3775   library setup time
     0.2858   slack (MET)

Revision B's worst setup path is lane 2's reciprocal, from
``operand_a_q[13]`` to ``quotient[6]``, +0.701 ns. The worst hold paths are
the pass-through inputs at the fast corner, ``pt_in[128]`` into
``u_passthru.stage1[128]`` with +0.057 ns in revision A and ``pt_in[116]``
into ``u_passthru.stage1[116]`` with +0.026 ns in revision B. Revision A's
smallest margin of all, +0.045 ns, is the removal check of ``rst_core_n``
at the core reset synchronizer in shift mode at the fast corner.

4. Pictures
===========

``runs/units.png`` and ``runs/units_revb.png`` show the legal placement
after the clock tree of each revision, each unit's cells in a colour of
their own and the spare cells in black. ``runs/final.png`` and
``runs/final_revb.png`` show the routed and filled layouts.

5. Failed or not checked
========================

- The spare cells take 2.46% of the placed cell area in revision A and
  2.24% in revision B, above the budget of about 1 to 2%. The sign-off
  command accepts one list of open items, ``tb/pending`` or
  ``signoff/pending``, and refused a run with both. The locked
  ``tb/pending`` is that list, so the miss is listed in the README and the
  specification instead.
- Revision A's first global route left 8 tracks over on 6 gcell edges, and
  the route after repair one edge one track over the reduced capacity, with
  free tracks. Detailed routing was clean in both revisions.
- The kit's density rules are not part of sign-off, and the block carries
  no fill (run r12). Flat timing across a hierarchy does not apply to a
  one-level block.
- The spare cells were not exercised by a fix. The rule for a later
  metal-only fix in the integration notes has not been run.
- The layout was rebuilt on this machine only: here, in run r16's folder
  and in CI's clone, with ``THREADS`` at 4 and at 8. A different machine
  was not tried.
