=================================================================
r30: spare flops balanced in the tree, and the port step's mean
=================================================================

Run r28 met the power goal but left the spare flops 0.3 to 0.5 ns from
their neighbours, which the own spare-gate check fails. Run r30 is the
series of layouts that followed, on the netlist of run r27 with the
read-data regions of run r29, up to the layout of the release. Each layout
was judged by the spare-gate check and the port-register skew check on the
routed layout; the third one also went through a whole sign-off.

1. Attempts
===========

The following table gives each attempt and its result. Offsets are those of
the spare flops from the mean clock arrival of their eight nearest
functional registers, at the slow corner.

====  ==============================================  ==================================================
No.   Change                                          Result
====  ==============================================  ==================================================
1     A gate per group, joined to the tree after it   The gates left on their leaves came a gate delay
      is built and moved up to the net above that     late (+0.2 to +0.3 ns); moved up, they piled onto
      fits best                                       the same trunk nets, up to 7 on one, and made
                                                      whole branches late by up to 1.1 ns (estimate).
2     A gate per group in place before the tree,      Within -0.21 to +0.08 ns at the tree with the
      enables open while it is built and tied after;  wires estimated; routed, 77 of 230 spare flops
      the hook after the tree tries gates beyond      lay more than 0.15 ns late, up to +1.08 ns.
      0.05 ns on nearby nets, one gate a net
3     Attempt 2 with a leaf span of 100 um            Routed setup +0.789 ns; 29 of 230 spare flops
                                                      beyond 0.15 ns, 17 below 0 hold at the fast
                                                      corner. Whole sign-off: 20.07 mW; clocks failed
                                                      with link-out registers 0.651 ns early.
4     Moves of late spare gates on the routed         After 4 rounds 28 gates had moved and 31 to 33
      layout, a trial ECO stage with incremental      flops were still beyond 0.15 ns; the functional
      routing                                         hold fell from +0.058 to +0.034 ns. Not used.
5     Port step mean without the spare flops          2 of 230 spare flops beyond 0.15 ns (+0.156 ns),
      (cause below), on attempt 3                     hold 0 or more at both corners; link-in up to
                                                      0.251 ns after the clock's mean.
====  ==============================================  ==================================================

2. Cause of the early link-out registers
========================================

With the spare gates tied closed, the spare flops have no clock arrival.
The port step after the tree averaged every register's arrival, so its mean
was minus infinity, every port register counted as late, and it moved 24
gates and leaves up the tree:

.. code-block:: text

   clock     stage     mean ns   port ns  early ns   late ns     moves
   clk_core  before       -inf     2.009    +0.000      +inf         0
   clk_core  after        -inf     2.024    +0.000      +inf        24

Sign-off's clocks check then failed:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.65112 ns (at most 0.5),
   u_link_tx.done$_DFF_PP0_/CLK at 1.374, mean 2.025; 17 of 606 port registers over

The port step and the own skew check now leave out registers without a
clock arrival. The same wrong moves had also loaded the trunk nets near the
ports, and with them gone the spare flops lay within -0.12 to +0.16 ns of
their neighbours once routed (attempt 5).

3. Variants of attempt 5
========================

Three variants were laid out from attempt 5's placement, one change each,
and none was better. The following table compares them.

==================================  ===========  ===========  ===========  ===========
Figure                              Attempt 5    No leaf      Buffers      Reach 150,
                                                 span limit   only         window 0.08
==================================  ===========  ===========  ===========  ===========
spare flops beyond 0.15 ns, slow    2            5            11           10
worst spare offset, slow            +0.156 ns    +0.225 ns    -0.194 ns    +0.189 ns
worst spare hold, fast              +0.014 ns    -0.016 ns    +0.035 ns    -0.014 ns
link in after the clock's mean      +0.251 ns    +0.269 ns    +0.253 ns    +0.264 ns
routed setup, flow                  +0.475 ns    +0.572 ns    +0.689 ns    +0.648 ns
edges over, last global route       1            -            9            4
==================================  ===========  ===========  ===========  ===========

The port step made no move in any of them: with the lane gates the tree is
about 0.3 ns deeper than in release 1.3, and every move of a link-in gate
either found its parent net full or took another port register more than
the window early. Attempt 5's settings are those of the release.

4. Own checks seen to fail
==========================

Each new own check was run once on a bad input outside the repository.
The lane-gate property check (``make revb4l-check-lane-gate``) failed on
revision B's sources at four lanes without the lane gate (``lane_open is
missing``), with ``step_end`` dropped from the enable (inner gate
``g_current[0].u_icg_current`` enabled with the lane gate closed, limits
and limiter runs), with the drain cut to 2 and to 4 cycles (reciprocal
gates enabled while closed; the testbench alone passed at 2), and with a
run list that held only the workload (no pivot-failure clear of an idle
lane). The spare-gate check (``make revb4l-check-spare-gates``) failed on
a routed layout with one gate's clock pin moved onto the ``clk_core`` port
net (the flops 1.7 ns early), with one gate renamed out of the case
analysis (its flops without a clock), and on revision B's layout, which has
no spare gates. The floorplan target check failed on a spare layout with
``spare_g01_dffr`` moved onto ``spare_g00_gated_clock`` (``FAIL spare
spare_g00_clock_gate drives spare_g01_dffr``). ``flow/read_nets.tcl`` failed
on a routed layout with a stub of 1500 um on one read net (310.5 fF against
64.0 fF), and ``eco/revb4l_read_regions.tcl`` on a floorplan with one
macro's read pins disconnected.

5. Result of the release layout
===============================

The layout of attempt 5 was rebuilt in the working folder from commit
38208a0 and gave the same figures. Sign-off of every check but DRC, LVS,
mutants and coverage passed and wrote the record of figures: 19.81 mW,
setup +0.393 ns, hold +0.058 ns, port registers 0.277 ns from the mean,
static drop 0.122%. The own checks gave the following results.

==================================  ==========================================
Check                               Result
==================================  ==========================================
floorplan targets, spares           pass, 57.0% placed, farthest cell 109.8 um
                                    from a spare of its kind
scan flush                          pass, 8 chains (1250, 1249 x 6, 90), 230
                                    spare flops outside them
reset unknowns                      pass
lane-gate property                  pass, every run
base layers                         digest written, 135,966 cells
port-register skew                  fail: link in +0.251 ns after the mean at
                                    the slow corner, limit 0.25 ns
spare gates                         fail: 2 of 230 flops +0.156 ns at the slow
                                    corner; fast corner pass; hold margin
                                    +0.106 ns slow, +0.014 ns fast
==================================  ==========================================

Both misses are listed in ``tb/pending`` with their cause.
