=========================================
nlsolver: integration notes
=========================================

1. Block
========

nlsolver is delivered as a hard block in two revisions, a speed grade of
revision B (section 11) and a four-lane derivative of revision B in an
outline of its own (section 12), each with GDS, LEF, Liberty for the slow, typical
and fast corners, a gate netlist, SPEF of each corner and the SDC of each
mode. Its function, ports and registers are given
in the specification and the interface document. This note lists what the
chip must provide and what it may assume.

Revision A is the solver without the step limiter. Revision B adds the
segment-crossing step limiter of section 12 of the specification and is
built inside revision A's outline. The two revisions share the items in the
following table.

=============================  ==============================================
Item                           Same in both revisions
=============================  ==============================================
outline                        die and core, rows
pins                           every pin's position, layer, shape and order
port budgets                   the table of section 4
pass-through                   exactly two ``clk_core`` cycles
supply pins and feed points    TopMetal1 stripes, the assumption of section 5
scan ports                     eight chains, the same ports
=============================  ==============================================

They differ in the items in the following table. The timing, power and size
figures of each revision are those of its sign-off run, given in the
README.

=============================  =====================  =======================
Item                           Revision A             Revision B
=============================  =====================  =======================
ID revision field              0x0A                   0x0B
CTRL[8] LIMITER                reads 0, ignores       enables the limiter,
                               writes                 reset 0
ITERS[4l+19:4l+16] CLIPS       reads 0                clipped iterations of
                                                      lane l in the last step
scan chain lengths             chain report of A      chain report of B
=============================  =====================  =======================

A revision B block whose LIMITER has stayed clear since the last ``clk_core``
reset behaves at its functional ports and registers as revision A does,
except the revision field of ID. The limiter awaits the customer's validation
against their arrester and saturation models (section 12.5 of the
specification gives its cost on large moves).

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
RSTAT.CORE_RESET shows a ``clk_core`` reset whenever ``rst_core_n`` stays
low for at least two ``clk_cfg`` periods while ``clk_cfg`` runs. A shorter
pulse still resets the core, but may not show.
In scan test, ``test_mode`` bypasses the synchronizers.

4. Timing at the ports
======================

The block meets the budgets in the following table at the slow corner,
counted from the mean clock arrival at the registers of each clock. Every
port register lies within 0.25 ns of that mean and of the mean at the
clock's port registers.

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

The grid uses Metal1 rails, TopMetal1 stripes running north-south, which are
the block's supply pins, and Metal5 stripes running east-west over the SRAMs
only. The chip's
TopMetal2 straps are assumed to run east-west across the block, a VDD strap
every 200 um from 120 um above the block's south edge and a VSS strap every
200 um from 20 um, and to feed every TopMetal1 stripe of their net with vias
where they cross it. The 135 VDD and 162 VSS crossings are the feed points
given to sign-off for the static IR-drop analysis. A chip with fewer or
narrower straps must check the block's drop again with its own feed
points. The specification's limit of 3% per rail covers the block's own
grid only, and the chip's straps and bumps add their own drop on top.

The chip's grid needs no stripes of its own inside the block. Vias from its
TopMetal2 straps down to the block's TopMetal1 stripes are enough, and the
block's Metal5 stripes already join the SRAMs' supply pins.

6. Scan
=======

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are
clocked by ``clk_core`` and chain 7 by ``clk_cfg``. In shift mode
``test_mode`` and ``scan_en`` are 1 and both clocks run at 20 MHz. The
chains' order and lengths come with the netlist as a report. The spare flops
(section 10) are in no chain, and their scan inputs are tied low.

7. Convergence tolerance
========================

The residual carries 16 fraction bits, so with TOL at its reset value of 16
LSB a coupled group whose matrix A has a small eigenvalue can alternate
between two currents whose step lies just above TOL and never report
converged (section 4.8 of the specification). For coupled groups a TOL of at
least 64 LSB (2^-14 pu) is advised. This holds for both revisions.

8. Fill
=======

The block carries no metal or active fill. Its densities without fill,
measured with the kit's density rules on revision A, are Activ 31.7%,
Metal1 to Metal5 14.2% to 28.9% and TopMetal1 7.9%, all below the kit's
minimums, so the chip's fill must cover the block.

9. Hand-off views
=================

``make views`` builds the views of revision A in ``build/views`` and
``make revb-views`` those of revision B in ``build/revb/views``. Each
corner's Liberty and SPEF is written in a session that holds only that
corner's libraries, because with several corners loaded the fast view
takes the slow corner's clock-to-output and would hide hold misses at the
chip. The views are written from the functional constraints without the
outside driver, so that the chip's own driver is counted once. The kit has
one set of extraction rules, so the three SPEF files carry the same
parasitics to rounding.

The Liberty views give the clock insertion delay inside the block as its
shortest and longest clock-tree path. The chip's clock tree must allow for
it at each clock pin. The following table gives both paths for a clock
edge of zero transition, read from the views of run r42.

=======  ==========  =====================  =====================
Corner   Clock       Revision A (ns)        Revision B (ns)
=======  ==========  =====================  =====================
slow     clk_core    0.637 to 0.994         0.777 to 1.007
slow     clk_cfg     0.392 to 0.436         0.361 to 0.403
typical  clk_core    0.406 to 0.633         0.495 to 0.640
typical  clk_cfg     0.253 to 0.282         0.231 to 0.258
fast     clk_core    0.277 to 0.434         0.337 to 0.437
fast     clk_cfg     0.171 to 0.191         0.157 to 0.176
=======  ==========  =====================  =====================

The LEF gives the antenna gate and diffusion areas of each signal pin, so
that the chip's router can check the antenna ratio of every net that
crosses the block's edge. The unread inputs (``cfg_addr[1:0]`` and
``lin_data[95:72]``) carry none.

10. Spare cells and metal-only fixes
====================================

Every level carries 85 to 114 groups of spare cells, spread so that every
standard cell lies within 115 um of a spare of each kind (section 13 of the
specification). Every spare cell is named ``spare_gNN_KIND``. The spare map
of each level, with every spare cell's master, place and orientation, is
written by the flow to ``reports/spare_map.rpt`` in the level's flow folder,
and ``make views`` copies it into the views as ``nlsolver_spares.rpt``.

The released base layers of each level are kept as a digest of every
cell's name, master, place and orientation, fill included, in
``checks/base_layers/`` (written by ``checks/base_layers.py``). Synthesis
and every layout stage run at a fixed count of 8 threads, so ``make``
rebuilds a released layout exactly on this machine, and ``make
check-base-layers`` compares a rebuild with the digest. It fails on any
difference, and on a missing or unreadable input. A level can also be kept
layer by layer with ``make layer-digest`` (``checks/layer_digest.py``),
which hashes every shape of every GDS layer, and compared with ``make
check-layers``.

A metal-only fix of a released level is built as follows. The derivative's
fix of its release 1.4 layout (level ``nlsolver-revb-4l-eco1``, release
1.5) ran exactly so. Its moves name nets of that layout's clock tree, so
its scripts, moves, layer digest (``checks/layers/nlsolver-revb-4l.txt``)
and sign-off configuration run at commit 7aac768, where its make targets
stand, and not on the present layouts.

1. Rebuild the level with ``make gds`` (``make revb4l-gds``) and check it
   against both digests. The fix may start only from a rebuild that
   passes both.
2. Trace the miss on the routed start before any move, and estimate each
   move (``make revb4l-clock-trace``, ``make revb4l-move-estimate``).
3. List the moves in a file of the fix (``eco/revb4l_eco1_moves.tcl``). A
   clock pin moves only to another net of the same clock and polarity,
   below the same gate enables, onto a net left with fewer than 8 sinks.
   No spare cell joins the clock tree, and no cell is added, removed,
   moved or resized.
4. ``make revb4l-eco1-finish`` runs the fix's own stage on the start's
   final database: the moves, the touched nets routed alone in a scratch
   session that holds every other net as special wiring, their wiring
   spliced into the start's DEF, and the fix's database, netlist and
   reports. It never runs the ordinary stage rules.
5. The fix's sign-off configuration has the start's limits and a
   ``[frozen]`` table against the start's final layout keeping
   ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``logic``.
   Its ``nets_rerouted`` must equal the count of touched nets.
6. The own checks run on the fix's final layout and netlist: equivalence
   with the start's placed netlist (which the start's own run proves equal
   to the RTL), the scan flush with the start's chain report, the
   floorplan target check, the port skew check, the spare-gate check, the
   lane-gate property, the base-layer check and the layer comparison,
   which lists the masks that the fix changes.
7. Any change of function needs a request or a failing case that the host
   cannot avoid, and a new revision code in the revision field of ID.

The derivative's fix moved 7 clock pins and touched 10 nets. Its stage ran
in 41 s and its whole sign-off in about 35 minutes. It changes 9 masks:
Metal1 to Metal5 and Via1 to Via4; the other 25 layers of the GDS are equal
to release 1.4. The rule missed three things that the fix found. The
cell digest alone could not show that a rebuild's wiring was unchanged,
so the per-layer digest was added. The start's own skew and spare-gate
checks could never pass once the start had to equal the release, so they
moved to the fix. And a gate moved up one stage takes a branch from a net
200 to 300 um away, so a metal fix of the clock costs power: 8 uW here
(run r35).

In the four-lane derivative every spare group's two flops hang on a spare
clock gate, ``spare_gNN_clock_gate``, whose GATE and SCE are tied low by
``spare_gNN_tie_low3``. A fix there that uses a spare flop moves that
gate's GATE pin in metal to the group's high tie net ``spare_gNN_high``,
or to the enable net of a functional clock gate for a gated bit, and its
sign-off runs the spare-gate check on the fix's routed layout as well as
the checks of step 6. That check opens every spare gate by case analysis
and reports each spare flop's clock arrival against its neighbours and its
hold slack, so the fix can look up the group it uses before it is drawn.
Twelve of the spare gates take their clock through a delay buffer,
``spareNN_clock_delay``, which the spare map does not list because it is
part of the clock tree.
Release 1.5 moved the clock pins of the spare gates of groups 18, 46, 67,
77 and 78 of release 1.4's layout to other nets.

11. Speed grade at 150 MHz
==========================

The speed grade is revision B laid out for ``clk_core`` at 150 MHz. It is a
drop-in for revision B: its function and registers, the revision field of
ID (0x0B), the outline, every pin's position, layer and shape, the pin
order, the two-cycle pass-through and the port budgets of section 4 are
revision B's. Sign-off's frozen check compares its pins, pin order and
outline with revision B's final layout. The ID does not tell the grade from
revision B, so a chip that carries both must know which block it holds.

The chip provides ``clk_core`` at 150 MHz (6.666 ns) with the uncertainties
of revision B, and ``clk_cfg`` at 50 MHz and scan shift at 20 MHz as before.
The latency in cycles is revision B's, so a step of three iterations takes
1.34 us and fits the 1.8 us time step. The figures are compared in the
following table.

=====================================  =====================  =====================
Figure                                 Revision B             Speed grade
=====================================  =====================  =====================
clk_core                               136 MHz, 7.35 ns       150 MHz, 6.666 ns
cycles in one time step                272 in 2.0 us          270 in 1.8 us
step, first beat in to last beat out   201 cycles, 1.48 us    201 cycles, 1.34 us
iteration (ITERCYC)                    69 cycles              69 cycles
pass-through                           2 cycles, 14.7 ns      2 cycles, 13.3 ns
power at typical, workload             24.3 mW                25.9 mW
static IR drop, worst rail             0.095%                 0.106%
=====================================  =====================  =====================

The views of the grade are built by ``make revb150-views`` in
``build/revb150/views``, with its spare map, as section 9 describes. The
clock insertion delay inside the grade, read from the views of its layout
of run r39, is given in the following table for a clock edge of zero
transition. The shortest ``clk_core`` path is an SRAM's clock pin, which
the grade clocks ahead of its capture flops, so the range is wider than in
revision B.

=======  ==========  =====================
Corner   Clock       Speed grade (ns)
=======  ==========  =====================
slow     clk_core    0.509 to 0.975
slow     clk_cfg     0.378 to 0.397
typical  clk_core    0.328 to 0.624
typical  clk_cfg     0.238 to 0.256
fast     clk_core    0.228 to 0.427
fast     clk_cfg     0.162 to 0.177
=======  ==========  =====================

Power rises with the clock, 7% above revision B on the same workload, and
the chip's supply assumption of section 5 holds unchanged.

12. Four-lane derivative
========================

The four-lane derivative is revision B's function at four lanes, for a
chip that solves four coupled groups, twelve elements a step. It is not a
drop-in for revision B: its outline is larger and its pins stand at other
positions, though every pin keeps its name, its edge and its order along
that edge, which sign-off's frozen check compares with revision B's final
layout. The host tells it from revision B by ID, which reads 0x4E4C0B04
(lane field 4). Group 3 travels in ``lin_data[95:72]`` and
``lout_data[95:72]``, and ``lout_nconv[3]`` flags it. The register map is
revision B's, with lane 3's table windows, SEGCNT3 and EMASK bits [11:9] in
use (``doc/specification.rst``, section 15.1).

The outline and the pin bands are given in the following table, in um from
the die's lower-left corner. Pins use revision B's layers and shapes.

=====================================  =========================  =========================
Figure                                 Revision B                 Derivative
=====================================  =========================  =========================
die                                    2051.04 x 1039.50          2320.80 x 1171.80
core                                   2030.88 x 1016.82          2300.64 x 1149.12
link pins, west edge, y                524.58 to 705.18           532.14 to 704.34
``pt_in``, west edge, y                717.78 to 878.22           846.30 to 1006.74
``pt_out``, east edge, y               level with ``pt_in``       level with ``pt_in``
north pins, x                          1068.96 to 1418.40         1213.92 to 1563.36
clocks, north edge, x                  1234.08                    1379.04
=====================================  =========================  =========================

The north pins are revision B's, shifted east by 144.96 um. The ten SRAM
macros stand as listed in the specification, section 15.6, and the chip's
grid joins the block's TopMetal1 stripes as in section 5: 61 stripes, with
180 VDD and 186 VSS feed points for straps every 200 um.

The latency in cycles is revision B's: a step of three iterations in every
lane takes 201 cycles (1.48 us) from the first beat in to the last beat
out, an iteration 69 cycles, and the pass-through exactly 2 cycles. The
clocks, modes, port budgets and the 0.25 ns port-register window are
revision B's. The views are built by ``make revb4l-views`` in
``build/revb4l/views``, with the spare map. The clock insertion delay
inside the derivative, read from the views of run r42 for a clock edge of
zero transition, is given in the following table. The lane gates
put a second gate above the lanes' registers, so the largest insertion of
``clk_core`` is about 0.2 ns later than in release 1.3 at the slow corner.

=======  ==========  =====================
Corner   Clock       Derivative (ns)
=======  ==========  =====================
slow     clk_core    0.800 to 1.237
slow     clk_cfg     0.344 to 0.443
typical  clk_core    0.509 to 0.791
typical  clk_cfg     0.215 to 0.285
fast     clk_core    0.350 to 0.539
fast     clk_cfg     0.147 to 0.195
=======  ==========  =====================

The derivative draws 20.0 mW at the typical corner on sign-off's workload,
against revision B's 24.3 mW and its own 26.9 mW in release 1.3, and its
static drop with the feed points above is 0.134% on the worst rail (run
r42). Each lane's clock gate closes while the lane is idle, so the figure
rises toward the lanes' working share in a chip that steps without pause
(``doc/specification.rst``, section 15.9). The chip's supply assumption of
section 5 holds with the derivative's wider set of stripes.
