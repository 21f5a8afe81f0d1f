==============================================================
r33: clock paths of the derivative's two misses, before a move
==============================================================

Release 1.4's derivative misses two clock targets: its link-in registers
lie up to 0.277 ns from clk_core's mean arrival at sign-off (0.251 ns by the
own skew check) against the port-register window of 0.25 ns, and the two
spare flops of group 04 lie 0.156 ns after their neighbours' mean at the
slow corner against 0.15 ns. This record traces both on the start's routed
tree, from its extracted parasitics, and plans the metal moves of the fix.
No layout was changed in this run.

The trace is ``make revb4l-clock-trace`` (``flow/clock_trace.tcl``) on
``build/revb4l/flow/final.def`` at the slow and fast corners. The planned
moves were estimated with ``make revb4l-move-estimate
ECO_MOVES=eco/revb4l_eco1_moves.tcl`` (``flow/clock_move_estimate.tcl``):
the start's extracted figures plus the change that placement estimates
give for the moves.

1. Late registers
=================

At the slow corner the clock's mean over 8,754 registers is 2.002 ns (late
arrivals). Every port register beyond 0.20 ns lies behind one clock gate,
``u_link_rx.u_beat.g_gate[1]``: its 50 registers lie +0.226 to +0.251 ns
after the mean, on nine leaves of the gate's subtree. The registers of the
other beat gate, ``g_gate[0]``, lie at +0.18 ns at most. At the fast corner
no port register lies beyond 0.20 ns (mean 0.860 ns). Sign-off's worst,
``u_link_rx.u_beat.g_gate[1].slice_q[36]`` at 2.268 ns against a mean of
1.991 ns, is the same register.

The following table gives the path to the latest leaf at the slow corner.
Arrivals are at each driver's output, for the edge that reaches a rising
register clock.

=====  ===========================  ============  =====  =====  =======  ========
Stage  Net                          Driver        Pol.   Sinks  Load fF  Arr. ns
=====  ===========================  ============  =====  =====  =======  ========
1      clknet_0_clk_core            inv_4         inv    2      87.7     0.315
2      clknet_1_0_0_clk_core        inv_8         pos    2      114.0    0.463
3      clknet_2_0__f_clk_core       inv_8         inv    2      71.6     0.592
4      clknet_leaf_0_clk_core       inv_8         pos    2      70.3     0.690
5      clknet_4_0_0_clk_core        buf_8         pos    2      106.9    0.877
6      clknet_5_0_0_clk_core        buf_8         pos    3      121.9    1.083
7      clknet_6_0__f_clk_core       buf_8         pos    2      13.7     1.256
8      clknet_leaf_6_clk_core       buf_8         pos    5      112.9    1.417
9      _000515_ (gate output)       slgcp_1       pos    1      24.5     1.705
10     clknet_0__000515_            inv_2         inv    1      63.9     1.946
11     clknet_2_0_0__000515_        inv_8         pos    2      35.4     2.046
12     clknet_3_1__f__000515_       inv_4         inv    5      62.9     2.153
13     clknet_leaf_8__000515_       inv_4         pos    6      33.2     2.248
=====  ===========================  ============  =====  =====  =======  ========

The gate sits at (51, 497) um and takes its clock from a leaf buffer
220 um away, and below it the tree builder put four inverter stages (0.54
ns). The other gates of the link groups and the ungated link registers
hang one or two stages lower in the free tree than the registers around
them, which is why the link-in group as a whole lies late.

Group 04's gate (``spare_g04_clock_gate``, at (33, 202) um, the block's
south-west corner) takes its clock from ``clknet_leaf_44_clk_core``, a
buf_4 303 um away, whose other sinks are two leaf buffers and the gates of
spare groups 18 and 78. Its flops arrive at 2.144 ns against their
neighbours' 1.988 ns (+0.156 ns); the gate's own delay is about 0.2 ns. The
flops of groups 18 and 78 lie at +0.090 and +0.027 ns from their
neighbours on the same net.

2. Nets within reach
====================

The trace lists, for the clock pin of each gate above a traced register,
the nets of the free tree within 400 um that have the same polarity, an
earlier arrival at the driver and fewer than 8 sinks once the pin joins.
The following table gives them for the two gates, at the slow corner.

==============================  ===========================  =======  =====  ========  ========
Pin                             Net                          Driver   Sinks  Gain ns   Dist. um
==============================  ===========================  =======  =====  ========  ========
g_gate[1] CLK (leaf_6, 1.417)   clknet_leaf_5_clk_core       buf_2    2      +0.032    210
                                clknet_6_0__f_clk_core       buf_8    2      +0.161    224
                                clknet_5_0_0_clk_core        buf_8    3      +0.334    356
spare_g04 CLK (leaf_44, 1.939)  clknet_leaf_5_clk_core       buf_2    2      +0.554    294
                                clknet_leaf_43_clk_core      buf_4    4      +0.005    300
                                clknet_leaf_6_clk_core       buf_8    5      +0.522    314
                                clknet_6_0__f_clk_core       buf_8    2      +0.683    323
                                clknet_leaf_47_clk_core      buf_4    3      +0.035    359
                                clknet_8_0__f_clk_core       buf_1    1      +0.373    375
                                clknet_leaf_40_clk_core      buf_2    3      +0.177    375
==============================  ===========================  =======  =====  ========  ========

For the link gate, the parent of its leaf (``clknet_6_0__f_clk_core``, a
buf_8 with two sinks) gains one buffer stage, 0.16 ns, against the 0.03 ns
that the window needs. No net gives group 04 what it needs. Every clock
driver lies 290 um or more from its gate; the nets that gain 0.15 ns or
more would put its flops 0.2 to 0.5 ns early or hang a 300 um branch on a
buf_1 or buf_2; and the one strong net at the right arrival,
``clknet_leaf_18_clk_core`` (the parent of leaf_44, buf_8, 1.699 ns), has 7
sinks already. The fix therefore makes leaf_44 itself faster: the gates of
groups 18 and 78, whose flops have room, leave it for nets of about their
own arrival.

3. Why release 1.4's port step found no move
============================================

The port step ran after the tree, on placement estimates, and moved a
gate or leaf buffer above a port register only when that register lay
more than its own trigger (0.05 ns in the derivative) after the mean. It
walked up from each late register through buffers alone. Below the link
gate the derivative's tree has inverters only, so the walk stopped at the
first leaf inverter and found neither the gate nor a leaf buffer to move.
In metal the walk can pass any pair of inverters, since a move must keep
the polarity; the trigger is replaced by the specification's window and
the 0.22 ns aim; and every move is judged on the extracted layout, not on
estimates.

4. Planned moves and their estimated effect
===========================================

The moves of ``eco/revb4l_eco1_moves.tcl`` are given in the following
table with their estimated effect at the slow corner, as offsets from the
clock's mean (spare flops: from their neighbours' mean).

===========================================  ========================  =======================  ===================
Pin                                          From                      To                       Estimated effect
===========================================  ========================  =======================  ===================
u_link_rx.u_beat.g_gate[1].u_icg.u_cell/CLK  clknet_leaf_6_clk_core    clknet_6_0__f_clk_core   50 link-in registers
                                                                                                +0.251 to +0.077 ns
spare_g18_clock_gate/CLK                     clknet_leaf_44_clk_core   clknet_leaf_40_clk_core  group 18 +0.090 to
                                                                                                -0.003 ns
spare_g78_clock_gate/CLK                     clknet_leaf_44_clk_core   clknet_leaf_47_clk_core  group 78 +0.027 to
                                                                                                +0.055 ns
===========================================  ========================  =======================  ===================

Leaf_44 then drives group 04's gate and two leaf buffers only, and group
04's flops move from +0.156 to about +0.133 ns, a margin of 17 ps that the
estimate cannot promise. The other sinks of the five touched nets move as
follows: the link-out registers behind the two link_tx gates on leaf_5
+0.036 ns (to +0.153 ns at most), the four registers of ``u_seq.u_topo``
on leaf_40 +0.103 ns (to +0.186 ns; they are link-in registers), groups
19 and 81 on leaf_40 +0.10 ns (to about +0.05 and +0.07 ns from their
neighbours), and the registers below leaf_6 by -0.02 to +0.03 ns. The
clock's mean moves by less than 1 ps.

The following table gives the estimated slack of paths into and out of
the 52 registers that move with the pins and the 268 others below the
touched nets (ns).

=============================  ==========  ==========  ==========  ==========
Figure                         Slow start  Slow est.   Fast start  Fast est.
=============================  ==========  ==========  ==========  ==========
Setup into moved registers     3.212       3.054       3.898       3.839
Hold into moved registers      0.347       0.522       0.099       0.164
Setup from moved registers     1.356       1.531       4.709       4.775
Hold from moved registers      0.520       0.328       0.185       0.137
Setup into other registers     0.935       0.967       2.879       2.890
Hold into other registers      0.353       0.328       0.117       0.114
=============================  ==========  ==========  ==========  ==========

None of these comes near the design's worst hold of +0.058 ns at the fast
corner, which lies on other paths. The estimates use placement wires for
the change, so each round is judged on the re-extracted layout only.
