====================================================
r14: both revisions signed off from a clean checkout
====================================================

Commit 22a203b was cloned into an empty folder, with an empty build folder
and an empty home, and ``make signoff`` was run there at 8 threads. It
built revision A from synthesis to GDS, signed it off, ran its own checks
and wrote its views, then did the same for revision B, whose floorplan read
revision A's final layout just built. The run took 2 hours 11 minutes, of which the two DRC runs took 56 and 58.

1. Verdicts
===========

The command's last lines for the two revisions were:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nlsolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 464 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nlsolver-revb: 31 passed; not applicable: rebuilt, levels, faults

The sign-off command's verdicts and the own checks are listed in the
following table.

=====================================  ==============================  ==============================
Item                                   Revision A                      Revision B
=====================================  ==============================  ==============================
sign-off command                       SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
frozen pins, pin order and outline     not applicable                  pass, 0 changes
record against ``runs/signoff.csv``    pass                            pass
floorplan and scan targets             FLOORPLAN TARGETS PASS          FLOORPLAN TARGETS PASS
scan flush through eight chains        SCAN PASS                       SCAN PASS
reset unknowns                         XPROP PASS                      XPROP PASS
port-register skew, slow and fast      SKEW CHECK PASS                 SKEW CHECK PASS
hand-off views                         built in ``build/views``        built in ``build/revb/views``
=====================================  ==============================  ==============================

2. Figures
==========

The main figures of the run are listed in the following table. Revision
A's equal those of run r12 but for the mutants, and revision B's those of
run r13 where r13 measured them. Sign-off counts 51,471 cells in revision
B's synthesized netlist, where synthesis reports 51,479.

==================================  ==============  ==============
Figure                              Revision A      Revision B
==================================  ==============  ==============
setup slack, func, slow             +0.609 ns       +0.609 ns
hold slack, fast                    +0.044 ns       +0.055 ns
port skew, slow                     0.159 ns        0.183 ns
static IR drop, worst rail          0.118%          0.101%
power, workload                     21.4 mW         22.7 mW
DRC markers                         0               0
cells after synthesis               47,674          51,471
cells after routing                 55,145          59,284
line and branch coverage            99.8%, 98.8%    99.8%, 98.8%
mutants, all and control            96.7%, 90%      100%, 85%
==================================  ==============  ==============

3. Mutants
==========

Revision A's mutants read 96.7% here against 100% in r12, with the same
RTL and bench. Mutant 27 (``rtl/lane.sv`` line 254, the condition that
marks a Thevenin word as seen, stuck at 1) was set aside in r12 and
survived here. With it a lane starts its iteration once the three link
beats have arrived, without waiting for its Thevenin words. Those words
arrive by the ninth cycle of the step and are first used in cycle 16 of
the iteration, for the first pivot (section 10.3 of the specification), so
no port shows it, and no test can. It stays listed with the two control survivors of run r05.

Revision B's three control survivors are those of run r13: a_go and
voltage_read_q stuck at 1, and element 1's last-rejected-probe flag cleared
one cycle early, which no port shows.

4. Not covered
==============

The kit's density rules are not part of sign-off and fail without fill
(run r12). Flat timing across a hierarchy does not apply to a one-level
block.
