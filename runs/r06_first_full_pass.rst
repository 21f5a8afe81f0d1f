==========================================
r06: first full pass of revision A (run A)
==========================================

The RTL of commit 30ba16b was taken through scan stitching, clock trees,
timing repair in both modes at the slow and fast corners, routing, fill and
streaming, with the stage scripts that commit 332e2fa later holds in an
earlier form. The whole sign-off then ran on the layout of 17:33.

The verdict was SIGNOFF FAIL. Most failures were rows of the open-items
list whose checks now passed ("nothing fails under the pending row"). The
real misses are quoted from the report:

.. code-block:: text

   OPEN  clocks       slew/func/typ_1p20V_25C: 213.04 ps (at most 150),
                      u_passthru.stage1[144]$_DFF_P_/CLK; 5 of 6385 pins over
   OPEN  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst
                      u_thev_store.g_bank[1].u_bank.u_macro/A_DIN[7] 0.7827 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 1 pins over;
                      g_lane[0].u_lane.u_table.segment_data[27]/Q 313.6 fF (at most 300)
                      port_buffers: 332 ports meet logic with no buffer or pad between
   OPEN  structure    unread_input: 26 unread inputs not listed under [[allow]]:
                      cfg_addr[0], cfg_addr[1], lin_data[72] ...
   OPEN  record       runs/signoff.csv has no row for nlsolver

Each miss had one cause and one fix:

- Clock slew: the tree was built to a slew aim of 200 ps at the slow corner,
  which left 213 ps at typical on five pass-through flops. It is now built
  with a bound of 150 ps at the slow corner.
- SRAM input slew and one load: repair had no margin, and the limits bind
  at the typical corner too, which the flow does not time. Repair now keeps
  25% slew and 15% capacitance margin, also on global routes.
- Port buffers: every output now gets a buffer, and every input that hold
  repair left without a delay cell gets one. Buffering all inputs at once
  put 290 cells at the west edge and overflowed 89 gcell edges there.
- Unread inputs: the two low address bits and the fourth slot of each
  link-in beat are unused by definition, so they are listed with that
  reason.

The kit deck's own log also showed 968 Metal2 spacing and 194 well-spacing
markers on the seam of the two abutted Thevenin banks. Sign-off does not
count them, since they lie inside the macros' black boxes, but the two kit
layouts do break the rules where they touch. The middle-band macros now
stand a 20 um keep-out apart.

The figures of run A and of the run after these fixes (r07) are compared in
the following table.

=================================  =========================  =========================
Figure                             run A (r06)                run B (r07)
=================================  =========================  =========================
setup, func, slow                  +0.607 ns                  +0.553 ns
setup, func, typical and fast      +2.153, +2.967 ns          +2.404, +3.140 ns
hold, slow, typical and fast       +0.132, +0.078, +0.030 ns  +0.211, +0.113, +0.032 ns
router markers, antennas, kit DRC  0, 0, 0                    0, 0, 0
cells without fill                 54,859                     55,591
cell area                          855,207 um2                870,302 um2
utilization, own basis             54.7%                      55.7%
power at typical, workload         19.93 mW                   21.91 mW
IR drop VDD and VSS                0.129%, 0.070%             0.148%, 0.072%
clock slew at typical              213 ps                     71 ps
port skew, clk_core                0.076 ns                   0.432 ns
=================================  =========================  =========================
