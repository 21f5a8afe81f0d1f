=================================================================
r34: sets of clock pin moves on the derivative's routed layout
=================================================================

The fix stage (``make revb4l-eco1-finish``) was run with each set of moves
below on the start of run r32, each time from the start's database. Each
layout was judged on its re-extracted wiring by the own skew check and the
spare-gate check at both corners. Power was taken from sign-off's power
check where a whole sign-off ran, and otherwise from a scratch comparison
outside the repository that reads sign-off's activity and extraction rules
in the same way; on the start and on set 5 it gave sign-off's figures to
0.01 uW. The clock wire is the change in length of the touched nets
against the start. Offsets are at the slow corner, port registers from the
clock's mean arrival and spare flops from their neighbours' mean.

``make revb4l-move-estimate`` ran on sets 1, 2 and 4 before they were
routed. The later sets recombine moves that those estimated and routed,
but for group 78 on leaf_40, which was judged on its routed layout alone.

1. Attempts
===========

The following table gives each set of moves and its result.

====  =================================================  =====  ==========  ===========================  ==============
Set   Moves                                              Nets   Clock wire  Checks                       Power
====  =================================================  =====  ==========  ===========================  ==============
1     beat gate 1 to ``clknet_6_0__f``; spare groups     5      -           link-in +0.206 ns at most;   -
      18 to leaf_40 and 78 to leaf_47                                       group 04 +0.111 ns; group
                                                                            46 +0.168 ns, over
2     set 1 and group 46 to leaf_49                      7      +403 um     link-in +0.206 ns; every     19.828 mW
                                                                            spare flop within 0.134 ns;
                                                                            whole sign-off passed but
                                                                            for its record, port skew
                                                                            0.224 ns
3     set 2 and beat gate 0 to ``clknet_6_0__f``         7      +218 um     link-in +0.154 ns; group     -
                                                                            32 +0.176 ns, over
4     set 3 and eight spare gates to nets nearer to      20     +154 um     three of the eight made      -
      them (groups 22, 27, 29, 30, 43, 55, 67, 77)                          their new nets longer than
                                                                            they saved
5     sets 3 and 4 with group 78 to leaf_40, groups      14     -81 um      link-in +0.154 ns; every     19.820 mW
      22, 27 and 55 left out                                                spare flop within 0.147 ns
6     set 5 and groups 98 and 15 to nearer nets,         16     -           every spare flop within      19.826 mW
      group 43 left out                                                     0.147 ns
7     beat gates, group 46 and four nearer nets, with    12     -           group 04 +0.191 ns, group    19.815 mW
      group 04 to leaf_43, not groups 18 and 78                             05 +0.194 ns, over
8     set 5 without group 43                             12     -           every spare flop within      19.819 mW
                                                                            0.147 ns (group 99)
9     set 8 without groups 29 and 30 (released)          10     -           link-in +0.154 ns; every     see r35
                                                                            spare flop within 0.140 ns
====  =================================================  =====  ==========  ===========================  ==============

2. Cause and result
===================

Set 1 moved the gate of the late beat registers one buffer stage up, and
its registers came 0.17 ns earlier, as estimated (run r33). Group 46's
nearest registers are those registers, so its flops, which had been
balanced to them, were left 0.168 ns late; set 2 moved its gate up one
stage as well. Group 04 came to +0.111 ns once groups 18 and 78 had left
its net.

Set 2 passed every check, but sign-off's power rose by 16 uW to 19.828 mW:
the new branch from ``clknet_6_0__f`` to the beat gate and the branches to
groups 18 and 46 added 403 um of clock wire. Sign-off's port skew fell
from 0.277 to 0.224 ns, now set by the other beat gate's registers, above
the aim of 0.22 ns.

Set 3 moved the other beat gate up too. Both gates now share one branch,
and leaf_6 lost its western branch, so the added wire fell to 218 um and
the port registers came within 0.154 ns by the own check. Group 32,
balanced to the second gate's registers, was then 0.176 ns late, since
group 78 had joined its net and slowed it.

Sets 4 to 8 kept the beat gates up and looked for spare gates with a
nearer net of about their own arrival, to give back wire. The nearest-pin
rule that chose them held for some (groups 29, 30, 67 and 77 saved 0.4 to
0.8 uW each) and failed for others, whose new nets the router drew longer
than the branch that they left (groups 22, 27, 43, 55, 98 and 15). Group 78
moved to leaf_40 beside group 18, which freed group 32's net. Hanging
group 04 on the faster leaf_43 in place of relieving leaf_44 (set 7) saved
5 uW but left it 0.191 ns late, with group 05, which shares that net.

No set brought the power back to release 1.4's 19.812 mW while keeping
every flop in its window: the nets that give a gate one stage of gain lie
200 to 300 um from the link gates and from groups 04 and 46, and every
moved gate adds that branch. Set 9 was released: the moves of set 8 less
the pair whose new net slowed group 99 to within 3 ps of the target. Its
figures are in run r35.

3. What would close the power miss
==================================

A base-layer change would: gates placed next to a trunk buffer of the
arrival they need, or a tree rebuilt with a port step that walks through
inverter pairs, which would have hung both beat gates on
``clknet_6_0__f`` at placement, as the tree builder balances the rest,
with no branch added after routing. Both redo placement and every mask.

4. Checks seen to fail
======================

The move script refused, before any change, a spare buffer's pin, a move
across an inverter, a register moved from behind its gate onto a free
net, and a move that would give a net 8 sinks, and it wrote no database.
The floorplan target check failed on a copy of set 2's layout with a spare
buffer put into the tree (``spare_g46_buf``: pin A not tied, drives X) and
on one with a functional register hung below a spare gate's own clock
buffer.
