=================================================================
r26: power of the four-lane derivative by unit and kind
=================================================================

The derivative's workload drew 26.86 mW at the typical corner in the
sign-off run of release 1.3 (run r25, commit 7b90c73), against a goal of
24.2 mW. Run r26 takes that run's per-instance power and activity apart
before any change is made (``make revb4l-power-breakdown`` with
``POWER_RUN`` set to r25's sign-off folder, with the scripts
committed beside this record). Nothing was laid out or signed off in this run.

1. Method
=========

Sign-off lists each instance's internal, switching and leakage power. The
registers, clock gates and SRAMs keep their hierarchical names and go to
their unit by name. Every other cell, the clock tree's buffers included,
takes the units of the registers, gates, macros and ports that it drives,
shared equally over its loads and carried back through the logic. The
clock-pin part of each register's internal power comes from a second
power analysis of the same layout, parasitics and activity, in which every
register pin except the clock is held still. The rest of a register's
internal power is listed as register data, and its output net's switching
as register output. A clock gate's own power is listed under gates.

2. Workload
===========

The run has 35,308 clk_core cycles. The first step starts at cycle 27,322,
so 77% of the run is table and register loading through the register port
with every lane idle. The 48 steps that follow take 21.6% of the run
(``u_seq.running`` high), and the lanes run for 12.5% to 19.6% of the
cycles. The pass-through bus takes new random data in every cycle. The
figure is therefore the power of this test, not the steady state of a
running chip, whose lanes work for up to 240 of every 272 cycles.

3. Power by kind
================

The following table gives the run's power by kind.

==============================  ==========  ==========
Kind                            mW          Share
==============================  ==========  ==========
register clock pins             8.18        30.5%
register data, internal         2.83        10.5%
register outputs, switching     1.35        5.0%
clock gates                     0.49        1.8%
clock tree buffers and wires    6.08        22.6%
logic                           5.11        19.0%
SRAMs                           2.80        10.4%
leakage                         0.02        0.1%
total                           26.86
==============================  ==========  ==========

4. Power by unit
================

The following table sums the power by unit. The clock tree is shared out
by the sinks below each buffer, and the lanes' figures are the sum over
the four lanes.

=========================  ===========  ==========  ==========  ==========
Unit                       Clock pins   Tree        Other       Total
=========================  ===========  ==========  ==========  ==========
pass-through               1.69         0.80        6.42        8.91
lane control (4)           3.04         1.34        0.14        4.52
lane tables (4)            0.31         0.39        2.88        3.58
lane MACs (4)              0.57         0.65        1.29        2.51
spare groups (117)         1.48         0.94        0.00        2.42
lane registers (4)         0.17         0.63        0.44        1.24
lane searches (4)          0.39         0.49        0.29        1.16
lane reciprocals (4)       0.21         0.29        0.37        0.87
link in                    0.03         0.05        0.40        0.48
Thevenin store             0.09         0.15        0.21        0.45
register port              0.11         0.15        0.08        0.34
sequencer                  0.08         0.11        0.03        0.22
link out, limiters, other  0.03         0.09        0.05        0.16
=========================  ===========  ==========  ==========  ==========

SRAM power sits under "Other" of the tables (2.62 mW) and of the Thevenin
store (0.18 mW).

5. Gating
=========

Of the 9,056 registers, 7,681 (84.8%) sit behind a clock gate and 1,375 run
on the free clock. The free-running registers are listed in the following
table.

==============================  ==========
Unit                            Registers
==============================  ==========
pass-through                    384
spare flops                     234
lane control, each lane         133
lane search, each lane          15
lane table, each lane           8
lane MACs, each lane            8
lane registers, each lane       7
lane reciprocal, each lane      6
Thevenin store                  16
register port                   13
sequencer                       12
link in, link out, other        8
==============================  ==========

A lane's 133 control registers are its schedule word, cycle and step
counters and flags, and they are clocked in every cycle although the lane
runs for at most a fifth of the run. The 228 clock gates are open for 0%
to 8% of the cycles on average in each unit; the lane gates lie between
0.2% (result registers) and 5.5% (table read data).

6. Levers and expected savings
==============================

The levers were chosen from the largest entries, and each saving below
was estimated from this table before the change was made.

- Lane gates: a gate above each lane's inner gates, closed while the lane
  is idle. Behind it go the lane's 169 free-running registers outside the
  table (about 3.9 mW of clock pins over four lanes, 3.04 mW of it in
  control), its 45 inner gates (0.38 mW) and most of the 3.4 mW of tree
  that the table gives the lanes' control, search, MAC, reciprocal and
  registers. At the lanes' open share of 13% to 21%, counted in the
  simulator, about 80% of that is saved, less the new gates' pins: 4 to
  5.5 mW.
- Spare gates: the 234 spare flops behind closed spare clock gates. Their
  clock pins draw 1.48 mW and the tree to them 0.94 mW; about 100 gates at
  2.1 uW each remain, with a shorter tree to fewer sinks: 1.2 to 1.7 mW.
- Clock tree settings for power: 0.3 to 0.5 mW, from the 6.08 mW of the
  tree, within the skew targets.
- SRAM read flops nearer the pins: the read-data nets switch only on table
  reads, so 0.1 to 0.2 mW.

The pass-through (8.91 mW) is fixed by its function, since its 384 flops
and 192 wires change in every cycle of the workload. The MAC and
reciprocal operands are behind gates already, and their logic (1.67 mW)
switches only while the lanes run.

7. Not checked
==============

The attribution of the tree and of shared logic to units is an estimate
from the netlist's connectivity. The kinds and the total are sign-off's
own figures. The clock-pin power comes from an analysis outside sign-off
with the same inputs.
