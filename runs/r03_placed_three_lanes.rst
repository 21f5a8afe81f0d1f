================================
r03: placement at three lanes
================================

Commit 3f4cdeb with LANES = 3, from synthesis through timing-driven global
placement (``make place``), then the floorplan target check.

Placed timing and area at the slow corner are listed in the following table.

===================  ==============
Figure               Value
===================  ==============
WNS                  +0.374 ns
TNS                  0
cell area            826,468 um2
macro area           502,715 um2
core area            2,055,418 um2
utilization          53.2%
die                  2049 x 1036 um
===================  ==============

The worst path runs from ``lout_ready`` into the link-out port registers:

.. code-block:: text

   2.869 v lout_ready (in)
   3.006 ^ _047807_/Y (sg13g2_nand3_1)
   3.088 v _056146_/Y (sg13g2_nor2_2)
   ...
   5.714 ^ _056925_/Y (sg13g2_o21ai_1)
   6.344 ^ u_link_tx.u_port.g_gate[1].slice_q[9]/D
   0.374   slack (MET)

The RTL selects between two registered outcomes with ``lout_ready``, but
synthesis merged that 2:1 multiplexer into the logic in front of it, so the
port passes six logic cells before its buffer tree. Timing is met, but the
netlist breaks the rule that only a buffer and a 2:1 multiplexer stand
between an input port and its register. The fix is to keep both outcomes as
named signals in the RTL.

The floorplan target check passed after two corrections to the check itself
for three lanes: lane 1's voltage table stands alone in the middle band, and
the north channel is measured up to the core edge.

Equivalence (``make equivalence``) proved the synthesized netlist equal to the
RTL, and ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with
sdc 21/21, constrained 19/19 and exceptions 3/3.
