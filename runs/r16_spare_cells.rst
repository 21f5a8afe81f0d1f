=====================================================
r16: spare cells and the pinned layout in both revisions
=====================================================

Run r16 built both revisions with the spare stage and the layout pinned to
8 threads, in the working build folder, from the flow of commit 9412197.
Revision A got a whole sign-off, revision B all checks but DRC, mutants,
coverage and the bench, whose RTL and testbench are unchanged. The run
decided the spare design, wrote the base-layer digests, and showed the new
checks failing on broken inputs.

1. Spare placement
==================

Three ways of placing the groups were tried on revision A's stitched
layout before the one in ``flow/spares.tcl`` was kept. Each covered the
same 14,122 row tiles, with 95 um around the lanes' arithmetic, the
sequencer and the register port and 100 um elsewhere.

======================================================  ======  ==========
Method                                                  Groups  Area share
======================================================  ======  ==========
greedy cover, most uncovered tiles first                126     3.60%
sweep from the west edge, best candidate per tile       102     2.92%
hexagonal lattice, best of 54 phases, then repairs      86      2.46%
======================================================  ======  ==========

A trial of the lattice outside the flow, on run r14's stitched layout and
before legalization, needed 75 groups with every tile at 100 um and 84
with the dense tiles at 95 um, so the denser spread costs about 10 groups.

The greedy cover left slivers at the macro edges that each took a group.
The lattice covers the open rows at the density that 100 um needs and
leaves only the edges to the repairs. Its first placement showed three
faults, each fixed in the script:

- A group in the link or pass-through region was pushed out of it by up to
  100 um, because the legalizer keeps other cells out of a region. Groups
  there now join the region.
- Groups laid in two rows about 35 um long reached up to 17 um past their
  centre, and were placed in the first row segment found at their height,
  which could lie on the far side of a macro. They now stand in four rows
  about 17 um long, in the segment that holds their centre.
- After legalization some groups had moved by up to 50 um, and tiles at
  up to 129 um from every group remained. The script now measures every
  tile against the legalized groups, adds a group for each tile more than
  10 um beyond its radius, and legalizes again. One round added one group
  in revision A.

The flops' clock pins were first left unconnected, because the script took
only pins of signal type, and the clock pin's type is CLOCK. The first
floorplan check of the spares found it.

2. Figures
==========

The figures of revision A's whole sign-off and revision B's checks are
listed in the following table against run r14.

==================================  ==============  ==============  ==============  ==============
Figure                              A, r14          A, r16          B, r14          B, r16
==================================  ==============  ==============  ==============  ==============
spare groups and cells              none            86, 1,204       none            84, 1,176
cells after synthesis               47,674          47,674          51,471          51,471
cells after routing                 55,145          56,354          59,284          60,325
standard-cell area, final           867,915 um2     886,777 um2     931,431 um2     951,889 um2
utilization at the floorplan        50.9%           50.9%, 52.2%    55.0%           55.0%, 56.3%
without and with spares
farthest cell from a spare kind     -               112.4 um        -               112.8 um
setup slack, func, slow             +0.609 ns       +0.286 ns       +0.609 ns       +0.701 ns
hold slack, fast                    +0.044 ns       +0.045 ns       +0.055 ns       +0.026 ns
port registers from the mean        0.159 ns        0.190 ns        0.183 ns        0.111 ns
static IR drop, worst rail          0.118%          0.173%          0.101%          0.111%
power, workload                     21.4 mW         23.0 mW         22.7 mW         23.9 mW
DRC markers                         0               0               0               not run
mutants, all and control            96.7%, 90%      100%, 90%       100%, 85%       not run
==================================  ==============  ==============  ==============  ==============

Revision A's sign-off gave SIGNOFF FAIL with one failed check, the record,
whose cell area, power, setup slack and wire length had moved beyond 2% of
``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 8.8678e+05, recorded as 8.6792e+05 (within 1.74e+04)
           fail power_mw: 23.038, recorded as 21.418 (within 0.428)
           fail setup_slack_ns: 0.28582, recorded as 0.60881 (within 0.147)
           fail wire_length_um: 3.9144e+06, recorded as 3.7782e+06 (within 7.56e+04)
   SIGNOFF FAIL nlsolver (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The figures were renewed with ``--record`` on
the same database, so run r17 compares against them.

Setup slack fell from +0.609 ns to +0.286 ns. In r14 the worst path ran
from ``u_link_tx.lout_valid`` into the link-out register, and the
reciprocal loops had +0.78 ns. Now the worst path is lane 1's reciprocal
loop (``operand_a_q[16]`` to ``operand_a_q[18]``). Its launch and capture
clocks come through the same clock gate and differ by 0.014 ns at their
leaves, but its data path takes 6.46 ns at the slow corner, against 5.92 ns
for the worst reciprocal path of r14. The spares stand closest together
among the lanes' arithmetic, and the legalization that makes room for
them moves the loop's cells. This was not traced cell by cell. Timing
repair after the tree does not act on a path with positive slack.

Revision A's first global route left 8 tracks over on 6 gcell edges, the
tightest at (893, 518) to (922, 547) um in the middle band, where the
register port, the sequencer and three lanes meet and the dense spare
groups stand closest. After timing repair the incremental route left one
edge one track over the reduced capacity, with free physical tracks, and
detailed routing ended with no violation. Run r14 had no overflow in
revision A. Revision B's first route left one edge one track over, as in
r14, and its incremental route none.

The power rose by 1.6 mW, of which 1.09 mW is drawn by the spare flops and
0.63 mW by the larger clock tree (1,233 tree cells drawing 5.02 mW, against
4.39 mW in r14). Section 13.3 of the specification weighs this cost.

3. Checks seen to fail
======================

Each new check was run once on a broken copy of revision A's layout.

The base-layer check on a copy of the final DEF with cell ``_041473_``
(sg13g2_nand2_1) moved by one site (480 units) in x:

.. code-block:: text

   listing: 10bd7e7f...ead839ee in the digest, 0d040e81...4396794 in the layout
   tile x 1000-1200 um, y 400-600 um: 3195 cells in both, placements differ
   BASE LAYERS FAIL 2 differences between .../final_moved.def and .../a_digest.txt

The floorplan target check with spares on a copy of the spare layout with
group ``spare_g40`` (centre 785, 676 um) removed:

.. code-block:: text

   FAIL a cell at (778, 679) um lies over 150 um from the nearest spare inv, over 115 um
   FAIL a cell at (778, 679) um lies 147.9 um from the nearest spare nand2, over 115 um
   ...
   FAIL a cell at (796, 686) um lies over 150 um from the nearest spare tie_high, over 115 um
   PASS 85 spare groups, inputs tied, outputs open
   FLOORPLAN TARGETS FAIL: 12

The scan netlist step with ``spare_g07_dffr`` added to chain 3 of the chain
report:

.. code-block:: text

   FAIL spare flop spare_g07_dffr is in a chain
   Error: scan_netlist.tcl, 64 1 scan flops out of place

4. Revision B
=============

Revision B's layout passed its floorplan target check with spares (84
groups, the farthest cell 112.8 um from a NAND2), and its base-layer digest
was written from it. Its sign-off, without DRC, mutants, coverage and the
bench, passed 25 checks, the frozen pins, pin order and outline among them.
The goals check failed only because the bench, which measures the
iteration and step figures, was not run:

.. code-block:: text

   error bench_max_step_cycles: this run measured no figure bench_max_step_cycles; ...
   SIGNOFF FAIL nlsolver-revb (not signed off): 25 passed; failed: goals; not run: bench, coverage, mutants, drc, rebuilt, levels, faults, record

Its setup slack rose from +0.609 ns to +0.701 ns and its hold slack at the
fast corner fell from +0.055 ns to +0.026 ns. Its record figures were
renewed with ``--record`` on the same database.

5. Repeatability
================

Revision A was laid out twice from synthesis in the working folder, and a
third time by CI in a fresh clone, each at 8 threads. All three final
layouts gave the same digest of 107,121 cells.

6. Not checked
==============

Revision B's DRC, mutants, coverage and bench were not run here. They are
run in run r17. The spare cells' own function was not simulated: their
inputs are tied and their outputs open, and the netlist checks see no
change of function.
