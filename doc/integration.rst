=========================================
nlsolver: integration notes
=========================================

1. Block
========

nlsolver is delivered as a hard block with GDS, LEF, Liberty for the slow,
typical and fast corners, a gate netlist, SPEF and the SDC of each mode. Its
function, ports and registers are given in the specification and the
interface document. This note lists what the chip must provide and what it
may assume.

2. Outline and pins
===================

The block is a rectangle of about 2:1 with the long side east-west. Its
pins stand on three edges as listed in the following table.

=====  ===============================================  ===================
Edge   Ports                                            Layers
=====  ===============================================  ===================
west   lin_*, lout_*, pt_in                             Metal3
east   pt_out, each bit level with its pt_in bit        Metal3
north  cfg_*, clk_core, clk_cfg, rst_*, scan_*,         Metal2, Metal4
       test_mode
=====  ===============================================  ===================

The west neighbor abuts the west edge. Signals inside the block use Metal1 to
Metal5. The block's supply pins are its TopMetal1 stripes. TopMetal2 is free
for the chip over the whole block.

3. Clocks and resets
====================

``clk_core`` (136 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each
other. Both enter near the middle of the north edge, and the trees are built
inside the block. ``rst_core_n`` and ``rst_cfg_n`` may be asserted at any
time, without a clock, and are released through synchronizers inside the
block. Each may be used alone once both domains have been reset after power-up, as
section 6 of the specification describes. At power-up both resets must be
asserted: a ``clk_cfg`` domain that was never reset can hold an unknown
request level, which the core domain would take for an access.
In scan test, ``test_mode`` bypasses the synchronizers.

4. Timing at the ports
======================

The block meets the budgets in the following table at the slow corner,
counted from the mean clock arrival at its port registers.

=======================  ===========  ============  =========================
Ports                    Clock        Outside time  Assumption
=======================  ===========  ============  =========================
lin_*, lout_*            clk_core     2.8 ns        the neighbor abuts
pt_in                    clk_core     3.1 ns
pt_out                   clk_core     3.5 ns        the east neighbor is far
cfg_*                    clk_cfg      9.0 ns
other ports              their clock  40% of the    driver sg13g2_buf_4,
                                      period        load 10 fF
=======================  ===========  ============  =========================

The pass-through has exactly two ``clk_core`` cycles of latency and keeps
running while the block's core domain is in reset.

5. Power
========

The grid uses Metal1 rails, Metal5 stripes running east-west and TopMetal1
stripes running north-south, which are the block's supply pins. The chip's
TopMetal2 straps are assumed to run east-west across the block, a VDD strap
every 200 um from 120 um above the block's south edge and a VSS strap every
200 um from 20 um, and to feed every TopMetal1 stripe of their net with vias
where they cross it. The 135 VDD and 162 VSS crossings are the feed points
given to sign-off for the static IR-drop analysis. A chip with fewer or
narrower straps must check the block's drop again with its own feed points. The specification's limit
of 3% per rail covers the block's own grid only; the chip's straps and
bumps add their own drop on top.

6. Scan
=======

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are
clocked by ``clk_core`` and chain 7 by ``clk_cfg``. In shift mode
``test_mode`` and ``scan_en`` are 1 and both clocks run at 20 MHz. The
chains' order and lengths come with the netlist as a report.
