=============================================================
r35: the derivative's metal fix against release 1.4
=============================================================

The released fix (set 9 of run r34, ``eco/revb4l_eco1_moves.tcl``) moves 7
clock pins on the start of run r32 and touches 10 nets. Both link-in beat
gates take their clock from ``clknet_6_0__f_clk_core``, one buffer stage
above their leaf. Spare groups 18 and 78 leave group 04's net for
``clknet_leaf_40_clk_core``, group 46 follows the link-in registers one
stage up to ``clknet_leaf_49_clk_core``, and groups 67 and 77 reach a
nearer net of about their own arrival. The stage ran in 41 s and the whole
sign-off of level ``nlsolver-revb-4l-eco1`` in 35 min 40 s, with SIGNOFF
PASS, in the working build at the state of commit 2bf9796.

.. image:: revb4l_eco1_pins.png
   :width: 700
   :alt: moved clock pins as squares, touched nets before in grey and after in blue

.. image:: final_revb4l_eco1.png
   :width: 700
   :alt: the fix's routed layout with its track use, grid and worst setup path

1. Before and after
===================

The following table gives the figures of release 1.4's derivative (runs
r30 and r31) and of the fix. Port-register offsets are the own check's,
latest register of each group from the clock's mean at late arrival in the
functional mode, and sign-off's port skew is the largest distance over both
modes and each corner. Spare offsets are from the mean of each flop's eight
nearest functional registers, with its gate opened.

===========================================  =====================  =====================
Figure                                       Release 1.4            Fix
===========================================  =====================  =====================
link in, slow / fast (own)                   +0.251 / +0.112 ns     +0.154 / +0.088 ns
link out, slow / fast (own)                  +0.132 / +0.096 ns     +0.154 / +0.088 ns
pass-through in, slow / fast (own)           +0.120 / +0.080 ns     +0.120 / +0.080 ns
pass-through out, slow / fast (own)          +0.122 / +0.043 ns     +0.123 / +0.044 ns
register port in / out, slow (own)           +0.005 / +0.004 ns     +0.005 / +0.004 ns
sign-off port skew, slow / typ / fast        0.277 / 0.154 / 0.091  0.165 / 0.101 / 0.070
spare flops, worst offset slow / fast        +0.156 / +0.098 ns     +0.140 / +0.089 ns
spare flops beyond 0.15 ns                   2 of 230               0 of 230
spare hold, worst slow / fast                +0.106 / +0.014 ns     +0.106 / +0.014 ns
setup, every mode and corner                 +0.393 ns              +0.393 ns
hold, every mode and corner                  +0.058 ns              +0.058 ns
power at typical, workload                   19.812 mW              19.820 mW
of which clock network                       3.807 mW               3.816 mW
static IR drop                               0.122%                 0.122%
DRC markers, antenna violations              0, 0                   0, 0
LVS                                          clean                  clean
cells added, removed, moved, resized         -                      0, 0, 0, 0
nets rerouted (sign-off)                     -                      10, the touched nets
layers changed against release 1.4           -                      9 of 34
clock wire of the touched nets               2,480 um               2,552 um
===========================================  =====================  =====================

The port skew check and the spare-gate check pass at both corners, and the
scan flush (8 chains, with the start's chain report), the floorplan target
check, the lane-gate property, the base-layer check (135,966 cells) and
the layer comparison pass on the fix. The fix's netlist is proved equal to
the start's placed netlist, which the start's own run proves equal to the
RTL, and sign-off's equiv and rtl checks pass. Iteration and step stay 69
and 201 cycles.

The layer comparison lists the masks that the fix changes::

   8/0     Metal1            changed, allowed    3918776    3918776
  10/0     Metal2            changed, allowed    2247662    2247663
  19/0     Via1              changed, allowed    1500132    1500132
  29/0     Via2              changed, allowed     837146     837146
  30/0     Metal3            changed, allowed    1059337    1059339
  49/0     Via3              changed, allowed     424641     424643
  50/0     Metal4            changed, allowed     232540     232561
  66/0     Via4              changed, allowed     145449     145463
  67/0     Metal5            changed, allowed     102141     102168
  LAYER DIGEST PASS 25 layers equal, 9 changed and allowed

2. What failed or was not checked
=================================

- The power is 8 uW above release 1.4's 19.81 mW, which the fix must keep.
  Each gate moved up a stage takes a new branch from a net 200 to 300 um
  away, and the nine sets of run r34 found none that gave it back without
  pushing a spare flop out of its window. It stands in ``tb/pending`` as
  ``eco1_power``. The locked goal of 24.2 mW is met.
- The fix's final netlist against the RTL alone, with synthesis hints,
  ended undecided after the one-hour budget on 207 points. It is proved
  through the start's placed netlist instead. Sign-off's rtl check rests
  944 of its 28,754 points on random runs, as in release 1.4.
- The scratch session that routes the touched nets widens the held clock
  wires with a non-default rule by the rule's spacing, because held nets
  lose their rule, and the router's own DRC does not check that spacing.
  The spliced wiring is the start's, byte for byte, and sign-off's DRC
  passes.
- The touched clock nets keep the tree's layers, Metal2 to Metal5, but not
  each net's split between them.
- Groups 04 and 32 lie at +0.134 and +0.140 ns, within 16 ps of the target.
- A whole sign-off of set 5 was stopped after its DEF had been rewritten
  by a later set while it ran. Only its power check, which had finished
  before, is used in run r34, and the scratch comparison gave the same
  figure.
