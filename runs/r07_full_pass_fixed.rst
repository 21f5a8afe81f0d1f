==========================================
r07: full pass after the fixes (run B)
==========================================

Commit 332e2fa, the layout of 18:41, whole sign-off. The verdict was
SIGNOFF OPEN: 29 checks passed, and only ``record`` stayed open, because
``runs/signoff.csv`` gets its row from a whole run with ``--record``.

.. code-block:: text

   PASS  structure    7 of 7      PASS  electrical   19 of 19
   PASS  crossings    7 of 7      PASS  slack        42 of 42
   PASS  equiv        6 of 6      PASS  clocks       16 of 16
   PASS  rtl          7 of 7      PASS  routing      6 of 6
   PASS  gatesim      22 of 22    PASS  drc          (0 markers)
   PASS  ir           2 of 2      PASS  lvs          11 of 11
   PASS  mutants      2 of 2      PASS  coverage     3 of 3
   OPEN  record       0 of 1
   figures: setup_slack_ns=0.55253 hold_slack_ns=0.032181 power_mw=21.912
            cell_area_um2=8.703e+05 die_area_um2=2.1321e+06 synth_cells=47674

Run B's figures stand beside run A's in the table of r06.

Global routing ended with four gcell edges one track over the capacity that
the layer adjustments leave (Metal2 0.40, Metal3 0.25, Metal4 and Metal5
0.15), each with free physical tracks. They lie at the corners of the
Thevenin banks and of lane 1's voltage table (``runs/congestion.png``).
Detailed routing finished with no marker. Other layer shares, more
iterations and routing without timing did not clear them, so the rule of no
overflow before detailed routing is not met to the letter.

The link-in port registers ``u_link_rx.u_beat`` arrive 0.43 ns after the
mean clock arrival of the port registers, inside sign-off's 0.5 ns with
macros but with little margin. A trial of clock-tree balancing after the tree
brought them to +0.24 ns; it is not yet in the flow.

The SRAM clock pins stay where the tree builder put them, about 1.47 ns
after the clock source, against 1.46 to 1.98 ns at the registers. No useful
skew is claimed.

Metal density was not checked, and no metal fill is drawn.
