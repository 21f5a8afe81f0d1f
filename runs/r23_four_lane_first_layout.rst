==============================================================
r23: first layout of the four-lane derivative
==============================================================

Run r23 laid the derivative out from its synthesis (run r22) with the plan's
first cut, at commit f895dc7, and signed the routed layout off in a whole
run. Its placement and first global route were judged before detailed
routing. Revision B's sources and the derivative's design file at that
commit still gave the testbench revision B's three-lane vectors, so the
function checks of that sign-off do not count (section 4).

1. Floorplan
============

The ten macros stand as the plan cut them. The following table gives
their places; x and y are the lower-left corner in um, and R0 has the pins
on the south edge, MX on the north edge.

=================================  ========  ========  ======  =============
Macro                              x         y         Orient  Band
=================================  ========  ========  ======  =============
lane 0 segment table (256x48)      10.08     11.34     MX      south row
lane 0 voltage table (256x32)      626.88    11.34     MX      south row
lane 1 segment table (256x48)      1714.08   11.34     MX      south row
lane 2 segment table (256x48)      10.08     1041.68   R0      north row
lane 2 voltage table (256x32)      626.88    1041.68   R0      north row
lane 3 segment table (256x48)      1714.08   1041.68   R0      north row
Thevenin bank 0 (256x48)           160.32    457.12    R0      middle, west
Thevenin bank 1 (256x48)           160.32    595.90    MX      middle, west
lane 1 voltage table (256x32)      1793.76   457.12    R0      middle, east
lane 3 voltage table (256x32)      1793.76   595.90    MX      middle, east
=================================  ========  ========  ======  =============

The north channel between lane 2's voltage table and lane 3's segment
table is 670.6 um wide. The pass-through band runs from 769.7 to 1021.7 um,
clear of every macro, and the link pins stand from 150.1 to 769.7 um on the
west edge. Utilization is 55.2% at the floorplan (1,116,077 um2 of scan
cell area over the 2,020,658 um2 that the macros leave free).

2. Spare stage and the east strip (trial a)
===========================================

The first trial stopped in the spare stage:

.. code-block:: text

   Spare round 3: 1 groups added
   Error: spares.tcl, 499 1 spare groups still needed after 3 rounds

The uncovered tile lay at (2255, 566) um, in the 60 um strip between the
east pair of voltage tables and the core edge. Every group placed there was
moved to y = 412 to 431 um by the legalizer, 140 um away. The strip is an
end band at 35% density over the whole 337 um height of the pair, and the
legalizer keeps every cell out of a partial blockage: revision B's final
layout has no cell in any of its end bands. The rows there could never hold
a cell, so the derivative's floorplan removes every row piece that lies
inside an end band to within a site (80 pieces). No other change was made.

3. Placement and global route (trial b)
=======================================

Placement met the floorplan check at 57.1% utilization (58.5% with the 114
spare groups of 2.33% of the cell area). Its worst path, with scan flops,
clock gates, derates and uncertainty, missed by 1.262 ns:

.. code-block:: text

   Startpoint: u_seq.active_bank$_DFF_PP0_
   Endpoint: u_thev_store.g_bank[0].u_addr.g_gate[0].slice_q[3]$_DFF_P_
        9    0.364    2.408    2.692    5.668 ^ _065455_/Y (sg13g2_inv_1)
                                     -1.262   slack (VIOLATED)

The sequencer was placed at the die's centre (1161, 626) um, and its bank
select reached the Thevenin address registers 700 um west through an
inverter of drive 1 with 0.364 pF and 2.4 ns of slew. Placement adds no
buffers, and the electrical repair that opens the clock tree stage took
the path to +0.603 ns. The worst path of each group at placement is given
in the following table (``make path-groups PATH_STAGE=placed``, which reads
the placed database afresh and times the same path 0.27 ns better).

==============  ===========  =================================================
Group           Slack (ns)   End
==============  ===========  =================================================
reciprocal      +0.752       lane 2 quotient
mac             +0.494       lane 0 MAC B accumulator
lane control    +0.584       lane 0 pivot flag
search          +1.321       lane 0 segment register
SRAM read       +0.496       lane 2 segment read register
SRAM inputs     +4.536       lane 1 segment table
limiter         +0.811       lane 1 bounds register
input ports     +1.364       link-out ready to the link-out port register
output ports    +3.112       lout_data[37]
all             -0.996       Thevenin bank 0 address register
==============  ===========  =================================================

The global route of the clock tree's database left no gcell edge short of
tracks. Six edges stayed one track over the adjusted capacity, all at the
north-east corner of Thevenin bank 1, in the keep-out above its pin edge:

.. code-block:: text

   Metal3          483131        171358           35.47%             1 /  0 /  1
   Metal5          689618        249747           36.22%             1 /  0 /  5
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The route stage's own global route left one such edge, and detailed routing
ended with no violation. The placed picture (``revb4l_first_placed.png``)
and the congestion map (``revb4l_first_congestion.png``, the marked gcell
at the bank's corner) are kept beside this record.

4. Sign-off of the routed layout
================================

The flow gave +0.667 ns of setup and +0.059 ns of hold after routing.
Sign-off's timing checks gave the figures in the following table.

=============================  =============================================
Figure                         Sign-off, run r23
=============================  =============================================
setup slack                    +0.609 ns, lane 2 segment table read
hold slack                     +0.042 ns (shift, fast), +0.054 ns (func)
port-register skew             0.184 ns
clock insertion, slow          1.641 ns mean at clk_core registers
cells placed, cell area        79,174, 1,237,020 um2
static IR drop                 0.082%
DRC, LVS, antennas, routing    clean
=============================  =============================================

The run failed four groups of checks for one cause. The bench, coverage,
mutants and gate-level runs read revision B's three-lane vectors, because
the testbench patch of revision B names their folder and the design file
gave no ``+cases``; the ID read then expected lane field 3. The design file
and the power workload now pass ``+cases=build/revb4l/src/tests/cases``.
The frozen check failed on the pin order (section 5). The record check
failed because the derivative had no record yet. Power (26.8 mW) came from
the three-lane workload and is not used.

5. Pin order
============

The placer's pins were handed out again in revision B's order along each
edge, by rank. Sign-off found 29 changes on the north edge:

.. code-block:: text

   fail pin_order: 29 changes: cfg_addr[14] (was top edge after scan_in[7],
   is top edge after scan_en), ...

Revision B's north pins pair up on Metal2 and Metal4 at one x, and a rank
order over different pairs breaks the order between pins that share an x.
The north edge now takes revision B's pins as they are, shifted by
144.96 um so that the clocks stand in the middle of the derivative's
channel (run r24).

6. Not checked
==============

Mutants, coverage and the gate-level runs of this layout were not run
against four-lane vectors. The SRAM read flops' distance from their pins
was measured on run r24 only.
