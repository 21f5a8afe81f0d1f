=================================================================
r31: release 1.4, the derivative's power recovery signed off
=================================================================

Run r31 ran ``make signoff`` at the Makefile's default settings in a fresh
clone of commit 38208a0 with an empty HOME. It built revision A, revision
B, the 150 MHz grade and the four-lane derivative from synthesis to GDS,
ran the whole sign-off of each, the own checks and the hand-off views, in
2 h 1 min. Every level got SIGNOFF PASS. The derivative's own skew check
failed on its link-in registers, as listed in ``tb/pending``, and the
recipe of that commit then stopped the derivative's remaining own checks
and views. They were run in the same clone at once with ``make -k
revb4l-check-base-layers revb4l-check-spare-gates revb4l-check-lane-gate
revb4l-views``, in 5 min, and the recipe now runs every own check whatever
fails (commit after 38208a0).

1. Sign-off
===========

The sign-off command's verdicts are listed in the following table.

==================  ===================  ======================================
Level               Verdict              Checks
==================  ===================  ======================================
revision A          SIGNOFF PASS         30 passed
revision B          SIGNOFF PASS         31 passed
150 MHz grade       SIGNOFF PASS         31 passed
derivative          SIGNOFF PASS         31 passed
==================  ===================  ======================================

The layouts of revisions A and B and of the grade equal their committed
base-layer digests (107,121, 103,689 and 104,518 cells), and the
derivative's equals the digest written in run r30 (135,966 cells). Every
figure of the derivative equals run r30's, and the record check found
every recorded figure again. The own checks gave the following results.

==================================  ==========  ==========  ==========  ==========
Check                               A           B           Grade       Derivative
==================================  ==========  ==========  ==========  ==========
floorplan targets and spares        pass        pass        pass        pass
scan flush, 8 chains                pass        pass        pass        pass
reset unknowns                      pass        pass        pass        pass
port-register skew                  pass        pass        pass        fail [1]
base layers                         pass        pass        pass        pass
spare gates                         -           -           -           fail [2]
lane-gate property                  -           -           -           pass
views                               built       built       built       built
==================================  ==========  ==========  ==========  ==========

[1] link-in registers up to 0.251 ns after the mean of ``clk_core`` at the
slow corner, over 0.25 ns; the fast corner passed. [2] two spare flops of
group 04 0.156 ns after their neighbours at the slow corner, over
0.15 ns; the fast corner passed, and hold margin is +0.106 ns at the slow
and +0.014 ns at the fast corner.

``final_revb4l_r30.png`` shows the derivative's routing density by layer,
the grid, the ten macros and the worst setup path of the flow's own
extraction.

.. image:: final_revb4l_r30.png
   :width: 600
   :alt: four-lane derivative of release 1.4, routed

CI from a fresh clone of commit 38208a0 with an empty HOME passed in
19.4 min, with this run beside it.

2. The derivative against release 1.3
=====================================

The following table compares the derivative of release 1.3 (runs r24 and
r25) with that of release 1.4 (runs r30 and r31). Power is sign-off's, on
the same workload and four-lane vectors.

==================================  ====================  ====================
Figure                              Release 1.3           Release 1.4
==================================  ====================  ====================
power, workload, typical            26.86 mW              19.81 mW
register clock pins                 8.18 mW               3.57 mW
register data, internal             2.83 mW               2.84 mW
register outputs, switching         1.35 mW               1.34 mW
clock gates                         0.49 mW               0.19 mW
clock tree buffers and wires        6.08 mW               3.62 mW
logic                               5.11 mW               5.43 mW
SRAMs                               2.80 mW               2.80 mW
lane control, four lanes            4.52 mW               0.98 mW
lane MACs, four lanes               2.51 mW               1.90 mW
lane registers, search and          3.27 mW               1.51 mW
reciprocal, four lanes
lane tables, four lanes             3.58 mW               3.69 mW
spare groups                        2.42 mW               1.13 mW
pass-through                        8.91 mW               8.98 mW
registers clocked below the full    7,681 of 9,056        8,599 of 9,064
rate on the workload                (84.8%)               (94.9%)
lane gates open                     no lane gates         13.4% to 20.5% of
                                                          the cycles
cells after synthesis               67,675                67,157
cells after routing                 79,654                79,625
standard-cell area, final           1,237,784 um2         1,240,186 um2
utilization placed, with spares     57.1%, 58.5%          57.0%, 58.5%
setup and hold, sign-off            +0.447, +0.057 ns     +0.393, +0.058 ns
port registers from the mean        0.213 ns (0.202 own)  0.277 ns (0.251 own)
read flops from the pins, mean      104 to 697 um         51 to 71 um
read flops from the pins, largest   189 to 1118 um        68 to 156 um
read-net capacitance, largest       not measured          28.4 fF (limit 64.0)
static IR drop, worst rail          0.108%                0.122%
edges over, last global route       3                     1
ITERCYC, step                       69, 201 cycles        69, 201 cycles
mutants, all and control            100% and 70%          93.3% and 70%
line and branch coverage            99.8% and 98.8%       99.8% and 98.9%
==================================  ====================  ====================

The lane gates took the lanes' control registers, which are clocked in
every cycle, off the clock for 80% of the run, and with them most of the
tree below the lanes. The spare gates saved 1.3 mW, less than the 1.5 mW
of the flops' clock pins, because the tree to the gates still switches.
The tree settings saved about 0.1 mW. The logic rose by 0.3 mW, mostly in
repair buffers of the pass-through and the link-in unit.

3. What missed or was not checked
=================================

- The link-in registers lie 0.277 ns from the mean arrival of ``clk_core``
  at sign-off and 0.251 ns by the own skew check, over the
  specification's window of 0.25 ns. Sign-off's own limit of 0.5 ns is
  met. The lane gates made the tree about 0.3 ns deeper and the port step
  found no move (run r30). Listed in ``tb/pending`` as ``port_skew``.
- Two of the 230 spare flops lie 0.156 ns after their neighbours at the
  slow corner with their gate opened, over the target of 0.15 ns, with
  hold margin. Listed as ``spare_gates``.
- Two mutants of the derivative's 30 survive the locked testbench: the
  lane gate of lane 1 held open, which changes power and never function,
  and a bit of lane 3's drain compare held at 0, which closes the lane gate
  two cycles early after a stop. The lane-gate property check fails on the
  second in every run, on the first it cannot.
- The power figure is that of the workload, 77% of whose cycles load the
  tables with the lanes idle. A chip that steps without pause keeps the
  lane gates open most of the time and draws more; no such run was made.
- The flow's power estimate lies about 1.8 mW above sign-off's figure and
  was used only to rank settings.
