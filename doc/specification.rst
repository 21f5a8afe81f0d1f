=====================================================
nlsolver: nonlinear-element compensation solver
=====================================================

1. Design
=========

nlsolver solves the nonlinear branches of a real-time electromagnetic-transient
simulator. The network solver on its west side solves the linear network with
the nonlinear branches removed and sends, once per 2.0 us time step, the
open-circuit voltage at the port of every nonlinear element. nlsolver solves
each coupled group of elements for the currents that satisfy

.. math::

   v_{oc} - Z\,i = v(i)

where Z is the group's Thevenin impedance matrix and v(i) the elements'
piecewise-linear voltage-current curves. It returns the currents to inject,
and the network solver superposes them before the next step.

The block is one level, top module ``nlsolver``, on IHP SG13G2. The core clock
``clk_core`` runs at 136 MHz (7.35 ns), which gives 272 cycles in a step. The
register port runs on ``clk_cfg`` at 50 MHz, asynchronous to ``clk_core``.

The following units make up the block.

=============  ===========  ====================================================
Unit           Clock        Function
=============  ===========  ====================================================
link_rx        clk_core     link-in beat capture, frame check, lin_ready
link_tx        clk_core     link-out beats, valid/ready
seq            clk_core     step control, Thevenin fetch, bank swap, counters
thev_store     clk_core     two 256x48 Thevenin banks
lane (xLANES)  clk_core     Newton solver of one group of up to three elements
cfg_front      clk_cfg      register port, four-phase handshake, ID register
cfg_back       clk_core     register map, table and settings accesses
passthru       clk_core     192-bit pass-through, two register stages
=============  ===========  ====================================================

A lane contains lane_ctrl (iteration schedule), lane_search (segment
search), lane_table (its two tables), two lane_mac multiply-accumulate units
and lane_recip (pivot reciprocals). SRAMs, clock gates and synchronizers are
behind the wrappers sram_256x48, sram_256x32, icg, sync_2ff and reset_sync.

The package constant ``LANES`` sets the number of lanes (4 or 3). The value
chosen, and the cell counts that decided it, are given in section 11.1.
The four-lane derivative of section 15 builds revision B at LANES = 4.

2. Number formats
=================

All values are two's-complement fixed point, except the tolerance and the
pivot minimum, which are unsigned and compared as unsigned 24-bit numbers.
Qm.f below means f fraction bits in a word of the stated width.

The following table lists every stored or transported quantity.

=========================  =====  ========  ==============  ==================
Quantity                   Bits   Fraction  Range (pu)      Resolution (pu)
=========================  =====  ========  ==============  ==================
link values, currents      24     20        -8 to +8        9.5e-7
breakpoint current I_k     24     20        -8 to +8        9.5e-7
tolerance                  24     20        0 to +16        9.5e-7
current clamp              24     20        0 to +8         9.5e-7
Z entries, slopes R_k      24     16        -128 to +128    1.5e-5
pivot minimum              24     16        0 to +256       1.5e-5
breakpoint voltage V_k     32     24        -128 to +128    6.0e-8
residual, pivots d_k       24     16        -128 to +128    1.5e-5
factors l_jk               24     20        -8 to +8        9.5e-7
accumulator                48     36 or 40  wraps           
=========================  =====  ========  ==============  ==================

The operators used in section 4 are defined here.

- sat(x) limits x to the 24-bit range, -2^23 to 2^23 - 1.
- rnd(x, n) is floor((x + 2^(n-1)) / 2^n), rounding half up, for n >= 1.
- wrap(x) is x taken modulo 2^48 as a signed 48-bit number. Every
  accumulation is wrapped, so the order of the terms does not matter.
- x << n is x times 2^n.
- Every product is the exact product of two signed 24-bit words.

3. Step schedule
================

3.1 Normal operation
--------------------

A step is one frame of three link-in beats, the solve, and one frame of three
link-out beats. Beat b carries element b+1 of every group, group g in bits
[24g+23:24g]. Beat 0 carries ``lin_first`` and the topology index
``lin_topo``.

The step runs as follows.

1. The block is idle and ``lin_ready`` is high.
2. Beat 0 is accepted. The step starts. The sequencer fetches the group's
   Thevenin words for topology ``lin_topo`` from the active bank, one word a
   cycle, and broadcasts them to the lanes. Every lane starts the segment
   search of its first iteration, which needs only its held currents.
3. Beats 1 and 2 are accepted. ``lin_ready`` falls at the edge that accepts
   beat 2 and stays low until the step has ended.
4. Each lane iterates (section 4) until its group has converged, a pivot has
   failed or the iteration limit is reached.
5. When beat 2 has been accepted, every lane is done and the last Thevenin
   word of the step has returned from the bank, link_tx sends the three
   output beats. Beat 0 carries ``lout_first`` and the not-converged flags
   ``lout_nconv``.
6. The step ends at the edge that accepts output beat 2. At the next edge a
   pending bank swap takes effect, the held currents become the first guess of
   the next step, STATUS and the counters are updated, and STEPS counts the
   step. ``lin_ready`` can rise at that edge too, so the next beat 0 can be
   accepted at the edge after it.

With both partners always ready, the cycles of a step with three iterations
in every lane are about as in the following table. Cycle 0 is the edge that
accepts beat 0.

=========================  =========  =====================================
Event                      Cycle      Note
=========================  =========  =====================================
beats 1 and 2 accepted     1, 2       lin_ready falls at the edge of beat 2
Thevenin words read        1 to 9     three words a lane, one a cycle, back 3 later
iteration 1 ends           about 69   search from cycle 0, section 10
iteration 2 ends           about 132  a new iteration every 63 cycles
iteration 3 ends           about 195
last output beat accepted  201        measured, lout_ready high throughout
=========================  =========  =====================================

The step therefore takes 201 cycles against the 272 of a time step. The
output latency of a step in which no lane iterates, or which ends on a pivot
failure, is free within the step bound of 272 cycles (270 in the grade). Such
a step lasts at least until its beat 2 has been accepted and its Thevenin
fetch has returned, in cycle 12 with three lanes and 15 with four. If the
last iteration ran to the 80-cycle bound instead of its 63 scheduled cycles,
the last output beat would be accepted at cycle 201 - 63 + 80 = 218, which
leaves 54 cycles. The testbench measures the step and the iteration length
(section 10.4 defines the iteration count).

3.2 When lin_ready is high
--------------------------

``lin_ready`` is high in a cycle only when the ``clk_core`` logic is out of
reset and a frame is open or may start. A new frame may start when CTRL.ENABLE
is set, no step is running, and no table, Thevenin-read or settings access is
pending (section 5.2). Once beat 0 has been accepted, ``lin_ready`` stays high
until beat 2 is accepted, whatever ENABLE and the host do meanwhile.

Clearing CTRL.ENABLE during a step lets that step finish and deliver its
output beats. No new step starts until ENABLE is set again.

3.3 Framing
-----------

A beat with ``lin_first`` high starts a frame. A beat with ``lin_first`` low
while no frame is open is dropped, and FRAMERR counts it, so the block
realigns on the next beat 0 after a neighbor or a reset has cut a frame. A
beat with ``lin_first`` high in place of beat 1 or 2 is taken as that beat,
and FRAMERR counts it.

3.4 Held currents
-----------------

Each lane holds the final currents of its group as the first guess of the
next step. A masked element's held current is cleared at beat 0 of each step
that runs with the element masked, so an element masked and unmasked again
between two steps keeps its held current. After a pivot failure the
group's injected currents are the last good ones, but its held currents for
the next step are 0, so that a new step can leave a segment in which the
pivot fails for every v_oc. In revision B that step also runs without the
step limiter (section 12.1). A ``clk_core`` reset clears the held currents.

4. Solver arithmetic
====================

This section defines the lane's result bit for bit. The reference model
computes exactly these operations. The schedule that the RTL uses to compute
them is in section 10.

4.1 Group data
--------------

For group g the lane uses:

- v_e, the open-circuit voltages of elements 1 to 3 (link beats 0 to 2);
- Z_11, Z_22, Z_33, Z_12, Z_13, Z_23 from the active Thevenin bank, for the
  topology of beat 0;
- for each element e, its segment table: I_e[k], R_e[k] and V_e[k] for
  k = 0 to 63, and its segment count n_e (SEGCNT);
- the element mask (EMASK). U is the set of elements that are present.

At the start of a step, i_e is the held current for e in U and 0 otherwise.

4.2 Segment search
------------------

Segment k of element e covers I_e[k] <= i < I_e[k+1]. Segment 0 also covers
every current below I_e[1], and the last segment every current above its
start. The search is a fixed binary search of six probes, with signed
comparisons:

.. code-block:: text

   k = 0
   for b = 5 down to 0:
       p = k + 2^b
       if p < n_e and I_e[p] <= i_e:
           k = p

The result k_e selects I_e = I_e[k_e], R_e = R_e[k_e] and V_e = V_e[k_e].
The first probe is always entry 32. A count n_e of 0 or 1 selects segment 0.
A table whose breakpoints do not rise gives the segment that this procedure
gives.

4.3 Jacobian
------------

The matrix A, with Q7.16 entries, is

.. code-block:: text

   a_ee = sat(Z_ee + R_e)    for e in U
   a_ee = 2^16 (1.0)         for e not in U
   a_ef = Z_ef               for e != f, both in U
   a_ef = 0                  for e != f, either not in U

A masked element therefore has pivot 1.0 and no coupling in A, so the
remaining elements are solved exactly as a group without it.

4.4 Residual
------------

For e in U:

.. code-block:: text

   acc = wrap( (v_e << 16) - sum over f in U of (Z_ef * i_f)
               - (V_e << 12) - R_e * i_e + R_e * I_e )
   r_e = sat(rnd(acc, 20))

and r_e = 0 for e not in U. The accumulator holds Q.36 here.

4.5 Reciprocal
--------------

A pivot d (Q7.16, positive after the pivot test) gives the pair p = (Q, s):

.. code-block:: text

   s  = leading zeros of d as a 24-bit word          (1 <= s <= 23)
   M  = d << s, an unsigned 24-bit word with bit 23 set
   j  = M[22:17]
   Y  = S[j] << 12,  S[j] = floor((2^19 + c) / (2 c)),  c = 129 + 2 j
   repeat twice:
       T = floor(M * Y / 2^24)
       E = 2^23 - T
       Y = floor(Y * E / 2^22)
   Q  = min(Y, 2^23 - 1)

S[j] is 2^18 / c rounded half up, the reciprocal of the midpoint of the
seed interval. Q approximates 2^46 / M. The multiply by a reciprocal is

.. code-block:: text

   mulp(x, p) = sat(rnd(x * Q, 26 - s))

which takes x in Q7.16 to x / d in Q3.20.

4.6 Factorization
-----------------

A = L D L^T, with unit lower triangular L:

.. code-block:: text

   d1  = a11                                       pivot test, p1 = recip(d1)
   l21 = mulp(a21, p1)
   l31 = mulp(a31, p1)
   d2  = sat(rnd(wrap((a22 << 20) - l21 * a21), 20))        pivot test, p2
   t32 = sat(rnd(wrap((a32 << 20) - l31 * a21), 20))
   l32 = mulp(t32, p2)
   d3  = sat(rnd(wrap((a33 << 20) - l31 * a31 - l32 * t32), 20))   pivot test, p3

The pivot test fails when an element in U has d_e <= PIVMIN. A masked
element's pivot is never tested.

4.7 Substitution and update
---------------------------

.. code-block:: text

   y1 = r1
   y2 = sat(rnd(wrap((r2 << 20) - l21 * y1), 20))
   y3 = sat(rnd(wrap((r3 << 20) - l31 * y1 - l32 * y2), 20))
   z_e = mulp(y_e, p_e)                                     e = 1, 2, 3
   x3 = z3
   x2 = sat(rnd(wrap((z2 << 20) - l32 * x3), 20))
   x1 = sat(rnd(wrap((z1 << 20) - l21 * x2 - l31 * x3), 20))

The step x is in Q3.20. For e in U the update is

.. code-block:: text

   i_e = min(max(i_e + x_e, -C), +C)        C = CLAMP[22:0]
   delta = max over e in U of |x_e|         (|-2^23| = 2^23)

i_e + x_e is formed in 25 bits, so the clamp sees the true sum. In
revision B the step limiter of section 12 acts on this sum ahead of the
clamp.

4.8 Iteration control
---------------------

ITERLIM (CTRL, 0 to 3) and TOL are taken at beat 0. Each lane then does the
following.

- U empty: the group is converged with no iteration, whatever ITERLIM holds,
  and its currents are 0.
- ITERLIM = 0: no iteration runs. The held currents are injected unchanged,
  kept as the next guess, and the group is flagged not converged.
- Otherwise iterations run one after another. After each one the group is
  converged if delta <= TOL. TOL = 0 therefore needs a step of exactly zero.
  The lane stops when the group has converged or ITERLIM iterations have run.
  In the latter case the group is flagged not converged.
- A pivot failure stops the iteration at once. The currents keep their values
  from the start of that iteration, the group is flagged not converged, and
  STATUS.PIVFAIL is set for the group (section 3.4 gives the held currents).
  The stopped iteration counts in ITERS, so a failure in the second
  iteration reads 2.

The flag of group g is ``lout_nconv[g]`` on output beat 0. A lane slot that
is not built (LANES = 3) is reported converged with currents 0.

The residual r carries 16 fraction bits, so near the solution the step x
moves in quanta of about 2^-16 / lambda_min pu, where lambda_min is the
smallest eigenvalue of A in pu. A coupled group with lambda_min below about
1 pu can therefore settle in a cycle of two points whose step is just over
the reset TOL of 16 LSB, and it is flagged not converged on every step. The
following group shows it: n = 1 with I_0 = 0, V_0 = 0 and R_0 = 0x000CCD for
elements 1 and 2, Z11 = 0x017333, Z22 = 0x01BAE1, Z12 = 0x00C28F and
v = (0x14AC08, 0x1476C9), which gives lambda_min = 0.87 pu. From the second
iteration the currents alternate between (665375, 469353) and (665358,
469364), with steps of (-17, +11) and (+17, -11) LSB in turn. With TOL at
64 LSB (2^-14 pu), which by the estimate above covers lambda_min down to
about 0.25 pu, the group converges in every step. The arithmetic is that of
revision A and is not changed.

5. Register port and crossings
==============================

5.1 Handshake
-------------

The host uses a four-phase handshake on ``clk_cfg``. It raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until
``cfg_ack`` is high. ``cfg_rdata`` is valid while ``cfg_ack`` is high after a
read. The host then lowers ``cfg_req``, and the block lowers ``cfg_ack``. A
new request may start once ``cfg_ack`` is low.

cfg_front samples a request into holding registers and raises an internal
request level. cfg_back sees the level through sync_2ff, captures address,
direction and data, performs the access, loads its read-data holding register
and raises an acknowledge level, which returns through sync_2ff. Both levels
return to low in the same way. The holding registers have no reset and change
only while the opposite level is low, so the other domain always samples
stable values. This makes them qualified data for the crossing rules.

ID (0x0000) and RSTAT (0x0004) are answered by cfg_front alone.

5.2 Host access timing
----------------------

A register write in cfg_back takes effect within two ``clk_core`` cycles after
cfg_back sees the request level. A CTRL write that lands at the edge that
accepts beat 0 acts on the next step, not on the one that beat starts. A
swap that lands at that edge takes effect first, so the step's fetch reads
the new active bank.
The accesses in the following table wait for a condition first.

============================  ==============================================
Access                        Waits until
============================  ==============================================
segment or voltage table      no step is running
Thevenin active bank (read)   no step is running
Thevenin load bank            no bank swap is pending
settings write                no step is running
CTRL, status, counters        nothing
============================  ==============================================

The settings are TOL, CLAMP, PIVMIN, EMASK and SEGCNTn. A table, Thevenin-read
or settings access that is waiting when a step ends keeps ``lin_ready`` low
until it has landed, so that host accesses complete under back-to-back steps. Any
such access lands within 8 ``clk_core`` cycles of the end of the step. A
solve therefore never sees a table or a setting change while it runs.

5.3 Bank swap
-------------

Writing CTRL with SWAP set requests a swap of the Thevenin banks. It takes
effect at once if no step is running, whatever ENABLE holds. During a step it
is pending, shown in STATUS.SWAP_PENDING, and takes effect at the edge after
the one that accepts output beat 2. A second request while one is pending is absorbed into
it. The Thevenin fetch of a step always reads the bank that was active when
beat 0 was accepted.

While a swap is pending, every Thevenin access waits, so that words written
after the request go to the bank that is the load bank once the swap has
taken effect.

6. Resets
=========

Each clock domain has one asynchronous reset, released through reset_sync in
its own domain. Both resets are asserted at power-up. After that either may
be asserted alone. ``test_mode`` bypasses both synchronizers so that the tester
controls the resets.

6.1 Reset of clk_core alone
---------------------------

- seq, the lanes, link_rx, link_tx, cfg_back and every register of the map in
  cfg_back return to their reset values. The active bank becomes bank 0, and
  ENABLE is 0.
- ``lin_ready`` and ``lout_valid`` are low during the reset and stay low
  after it until the host sets ENABLE. A step in progress is lost, and the
  output beats of it that were not accepted are never sent.
- The SRAMs keep their contents. A table write cut by the reset may leave
  the addressed word undefined for a moment. It is not acknowledged, and the
  core performs it again after the reset (last item), so the word holds the
  written value when the acknowledge arrives. A cut write of the Thevenin
  load bank is performed again on the load bank after the reset, which is
  then bank 1, so a word that had landed in bank 0 can be in both banks.
  SRAM enables come from registers that the reset clears, so no access
  starts during the reset.
- The pass-through keeps running.
- cfg_front shows the reset in RSTAT.CORE_RESET, answers ID and RSTAT, and
  holds every other request until the core is out of reset. A request that
  the core had captured is performed again after the reset. cfg_front
  samples the released core reset on ``clk_cfg``. RSTAT.CORE_RESET shows a
  ``clk_core`` reset whenever ``rst_core_n`` stays low for at least two
  ``clk_cfg`` periods while ``clk_cfg`` runs. A shorter pulse still resets
  the core, but may not show.

6.2 Reset of clk_cfg alone
--------------------------

- cfg_front returns to idle with ``cfg_ack`` low and its request level low.
  It takes no new request until the core's acknowledge level is low.
- An access that cfg_back has already captured is completed, but not
  acknowledged, because the request level fell before the acknowledge rose.
  cfg_back takes the next rising request level as a new access, once the
  captured one has completed, which is at the end of a running step if it
  waits for one. A write that was captured therefore lands, and the data of
  a read is dropped.
- A ``cfg_req`` still high when ``rst_cfg_n`` rises is taken as a new
  access, so an access cut by the reset is made again.
- The solver, the links and the pass-through are not affected.
- RSTAT.CORE_RESET reads 1 for two ``clk_cfg`` cycles after the reset ends,
  the reset value of its synchronizer, and core requests wait for it to clear.
- The request level stays low for at least the two cycles of the reset
  synchronizer, so cfg_back always sees it fall. With ``test_mode`` set the
  synchronizer is bypassed and this margin is not given, which does not
  matter in scan test.

6.3 Access after a reset
------------------------

A request raised in the first ``clk_cfg`` cycle after ``rst_cfg_n`` rises is
served once the synchronizer has released cfg_front, since the host holds
``cfg_req`` until acknowledged. A link beat offered in the first cycle after
``rst_core_n`` rises waits, because ``lin_ready`` stays low until ENABLE is
set.

7. Memories
===========

Each bank and each lane table is one SRAM macro. Read data goes straight
into a register at the macro pins, because clock to DOUT is about 5.3 ns at
the slow corner. A_BIST inputs are tied off and A_DLY is tied to 1.

The following table lists the macros at LANES = 4.

==================  ==================================  =====================
Instance            Macro                               Word
==================  ==================================  =====================
Thevenin bank 0, 1  RM_IHPSG13_1P_256x48_c2_bm_bist     {second Z, first Z}
lane k segment      RM_IHPSG13_1P_256x48_c2_bm_bist     {R_k, I_k}
lane k voltage      RM_IHPSG13_1P_256x32_c2_bm_bist     V_k
==================  ==================================  =====================

A Thevenin bank is addressed by {topology[3:0], group[1:0], word[1:0]}. Word
0 holds {Z_22, Z_11}, word 1 {Z_12, Z_33} and word 2 {Z_23, Z_13}, the
first entry in bits [23:0]. Word 3 is not used. A lane table is addressed by
{element[1:0], segment[5:0]}, element 0 being element 1. Host writes use the
bit mask to write one 24-bit half of a 48-bit word.

8. Clocks and test
==================

The two clocks and their modes are listed in the following table.

=========  ==========  ==========  ==================================
Clock      func        shift       Source
=========  ==========  ==========  ==================================
clk_core   7.35 ns     50 ns       north edge, centre
clk_cfg    20 ns       50 ns       north edge
=========  ==========  ==========  ==================================

Setup uncertainty is 210 ps and hold uncertainty 50 ps in both modes. The
only paths between the clocks are the handshake levels, the holding
registers and the reset status, each bounded in the constraints.

Every register group with an enable is clocked through an icg instance
(sg13g2_slgcp_1, GATE from the enable, SCE from ``scan_en``). The
pass-through has no enable and is clocked directly. Full scan uses eight
chains: seven on ``clk_core``, balanced to within one flop, and one on
``clk_cfg``. No chain crosses a domain. Scan ports stand in the RTL, with
``scan_out`` driven low until the chains are stitched after placement. In
shift mode ``test_mode`` and ``scan_en`` are 1.

9. Pass-through
===============

``pt_in`` is registered twice and leaves as ``pt_out`` exactly two
``clk_core`` cycles later. The registers have no reset and no enable, so a
``clk_core`` reset of this block does not interrupt the network solver's bus
to the east neighbor. The first stage sits near the west edge and the second
near the east edge (section 11).

10. Lane iteration schedule
===========================

A lane runs every iteration on one fixed schedule of 63 ``clk_core`` cycles.
A cycle counter in lane_ctrl steps through it and selects, in each cycle, the
table read, the operands of the two multiply-accumulate units (MAC A and
MAC B), the start of a reciprocal and the registers that take a result. No
step of the schedule depends on the data, so every iteration of every lane
takes the same number of cycles.

Cycle t = 0 is the first cycle after the currents of the previous iteration
have been registered. The iteration registers its own currents at the end of
cycle 62. Its segment search starts at t = -6, which is cycle 57 of the
previous iteration, because the first two reads of each element do not depend
on the current.

10.1 Units and latencies
------------------------

The following table gives the latency of each unit, from the cycle in which
its inputs are selected to the first cycle in which its result can be used.

=========================  ======  =========================================
Operation                  Cycles  Stages
=========================  ======  =========================================
table read                 3       address register, macro, read register
MAC, rounded result        3       operand register, partial products,
                                   accumulator
MAC, multiply by p         4       as above, then the shift by 25 - s
reciprocal                 8       leading zeros, mantissa and seed, T0, Y1,
                                   M*Y1 low half, M*Y1 high half, Y2,
                                   quotient register
current update             1       add, clamp and convergence test
=========================  ======  =========================================

Rounding and saturation follow the accumulator or the shift register in the
same cycle as the use of the result. A MAC accepts one product per cycle, and
the products of one sum are issued in consecutive cycles.

10.2 Segment search
-------------------

The three elements share the segment table, one read per cycle, and each
element reads in every third cycle. Element e reads entry {e, 0} in round 0
and entry {e, 32} in round 1. In rounds 2 to 6 it reads the next probe, whose
address follows from the compare of the data that returns in the same cycle.
A read that returns with an accepted probe, and the read of entry 0, load
I_k, R_k and V_k of the element, so no read follows the last probe.

The following table gives the search cycles of one iteration.

=====================  ==========  ==========  ==========
Event                  Element 1   Element 2   Element 3
=====================  ==========  ==========  ==========
read of entry 0        -6          -5          -4
read of entry 32       -3          -2          -1
compare with entry 32  0           1           2
compare of last probe  15          16          17
segment available      16          17          18
=====================  ==========  ==========  ==========

The compare with entry 32 is the first use of the current of the element.
Element 3's current is registered at the end of cycle 56 and element 2's at
the end of cycle 59, ahead of their compares.

10.3 Factorization and substitution
-----------------------------------

The reciprocal chain sets the length of the iteration. The following table
gives the cycle in which each value is available.

=============================  =====  ======  ===========================
Value                          Cycle  Unit    Inputs
=============================  =====  ======  ===========================
d1 = a11, pivot test 1         16     diag    Z11, R1
r1                             23     A       residual 1, cycles 17 to 21
r2                             24     B       residual 2, cycles 18 to 22
p1                             23     recip   d1
l21, l31                       27     A, B    p1
z1                             29     B       y1 = r1, p1
d2, pivot test 2               30     A       l21
t32                            30     B       l31
y2                             31     B       r2, l21, y1
r3                             35     A       residual 3, cycles 29 to 33
p2                             37     recip   d2
l32, z2                        41     A, B    p2
d3, pivot test 3               44     B       l31, l32, t32
y3                             46     B       r3, l31, l32, y2
p3                             51     recip   d3
x3 = z3                        55     A       y3, p3
i3 registered                  56     update  x3
x2                             58     A       z2, l32, x3
i2 registered                  59     update  x2
x1                             61     B       z1, l31, x3, l21, x2
i1 registered, convergence     62     update  x1
=============================  =====  ======  ===========================

A pivot test fails in the cycle after the value is available (17, 31 or
45). The lane then stops before any current has changed.

10.4 Iteration length
---------------------

ITERCYC counts an iteration from the cycle that issues its first table read
to the cycle at whose end its currents are registered. With the schedule
above every iteration counts 69 cycles (6 search cycles overlapped with the
previous iteration, plus 63), and a new iteration starts every 63 cycles.

The first iteration of a step starts in the cycle in which the step starts,
with the held currents. It waits in cycle 16 until the lane has received all
three open-circuit voltages and its three Thevenin words, and the wait is
counted in ITERCYC. With both partners ready and the Thevenin words
delivered within 21 cycles after the cycle in which the step starts, the
first iteration does not wait. When beat 2 is accepted c cycles after
beat 0, the first iteration, ITERCYC (which saturates at 255) and the step
each take max(0, c - 21) cycles more. A slow sender can therefore make
ITERCYC exceed 80.

ITERCYC takes only iterations whose currents are registered. An iteration
stopped by a pivot failure is not counted, so ITERCYC reads 0 after a step
in which every lane was idle or failed in its first iteration. A lane with
no element present, or a step with an iteration limit of 0, is done one
cycle after the step starts and counts no iteration.

11. Floorplan and sizes
=======================

11.1 Lane count
---------------

The first synthesis was run at both lane counts that the architecture
allows, with the slow-corner library. The counts are listed in the following
table.

=====  ========  =========  ===========  ======  ===========================
LANES  Cells     Registers  Clock gates  SRAMs   Standard-cell area (scan)
=====  ========  =========  ===========  ======  ===========================
4      62,879    7,924      191          10      1,026,778 um2
3      48,363    6,216      150          8       796,064 um2
=====  ========  =========  ===========  ======  ===========================

LANES = 3 lands nearer the planned 31,000 instances and is the value built.
Both counts lie above the plan, because each lane holds three multipliers
(two multiply-accumulate units and the reciprocal's), and the kit has no full
adder cell, so each adder bit is built from several two-input cells. The cell
count is listed as an open item against the plan's estimate. It stays below
the specification's ceiling.

11.2 Core size
--------------

Utilization is standard-cell area, with every flop counted as its scan
equivalent and without fill, over the core area left free by the macros. The
core is sized for 51% on this basis and an aspect of 2:1. At LANES = 3 the
cells take 796,064 um2 and the eight macros 502,715 um2, so the core is
502,715 + 796,064 / 0.51 = 2.06 mm2, 2031 x 1017 um. The die adds a margin of
10 um east and west and 11 um north and south for the pins. The chip keeps
this outline, so the core is fixed at 4231 sites by 269 rows (2030.88 x
1016.82 um), and a later netlist of revision A fills the same core.

11.3 Macros and logic
---------------------

The macros stand in rows along the north and south core edges with their
pins facing the middle band. The south row holds lane 0's two tables at the
west and lane 1's segment table at the east, in orientation MX. The north row
holds lane 2's two tables at the west, in orientation R0, which leaves the
north-east corner and a channel of about 1000 um for the north pins. The
Thevenin banks stand back to back at the west end of the middle band (lower
R0, upper MX), 150 um from the west edge, so that link_rx, link_tx and the
first pass-through stage fit between them and the west pins. Lane 1's
voltage table stands alone at the east end of the middle band, 100 um from
the east edge. Every macro keeps a 20 um keep-out along its long edges, in
which no row is left, also between the two banks: the kit's layouts hold
Metal2 within 0.03 um of their edges, so abutted macros break the Metal2 and
well spacing rules along their seam. The ends keep 40 um, and beyond each
end a band of 60 um over the macro's height takes cells at half density at
most. Every wire that passes a macro row turns at its ends, and with a
plain 20 um keep-out global routing overflowed by a track at the corners of
the Thevenin banks. A band of 15 um in front of each macro's pin edge, and
40 um past both ends of that edge, is kept free of cells, so that the wires
into the pins can turn there. Global placement aims at a density of 0.60.

The link units and the first pass-through stage are held in a region along
the west edge, and the second pass-through stage in a region along the east
edge. The rest of the logic is placed freely.

11.4 Pins
---------

The west edge carries both links and ``pt_in``, the east edge ``pt_out``, and
the north edge the register port, clocks, resets and test ports. The
pass-through pins stand in a band between the upper Thevenin bank's pin
band and the north macro row, and each ``pt_out[i]`` stands level with ``pt_in[i]``, so
that the bus crosses the die clear of every macro, on Metal3 as well as
Metal5. Across a macro it had Metal5 alone beside the grid's stripes, and
global routing overflowed there. The links' pins stand below that band,
grouped in order with valid and ready next to the data. The clocks enter in
the middle of the north channel. Pins use Metal2 to Metal4. The chip keeps
every pin where the first layout placed it, so the flow places the pins
from a list of those positions (``flow/released_pins.tcl``).

11.5 Power grid
---------------

Metal1 rails feed the cells and join the TopMetal1 stripes directly through
via stacks. TopMetal1 stripes run north-south and are the block's supply
pins. Over each SRAM, Metal5 stripes run east-west, cross its Metal4 supply
pins (VDD!, VDDARRAY! and VSS!) and join the TopMetal1 stripes, with
VDDARRAY joined to VDD. Metal5 carries no stripes outside the SRAMs, where
they would feed nothing and take tracks from the signals. TopMetal2 is left
to the chip. Signals route on Metal2 to Metal5.

11.6 Timing budgets
-------------------

The SRAM read path sets the tightest register stage. At the slow corner clock
to DOUT is 5.26 to 5.40 ns. With the 5% late derate and 0.21 ns of setup
uncertainty this leaves 7.35 - 0.21 - 1.05 x 5.40 = 1.47 ns for the wire and
the setup of the capturing flop, so no logic stands between DOUT and that
flop.

The port budgets leave the following time inside the block at the slow
corner, before derates. The link ports get 7.35 - 0.21 - 2.8 = 4.34 ns for the
input path to the first register and for the register to the output. The
pass-through input gets 4.04 ns, its output 3.64 ns, and the register port
20 - 0.21 - 9 = 10.79 ns.

SRAM address, data and mask inputs need up to 1.08 ns of hold at the slow
corner and 0.42 ns at the fast one. The registers in front of them are on
the same clock, so the flow adds delay cells on these inputs at hold repair.

12. Step limiter (revision B)
=============================

Revision B adds a segment-crossing step limiter to every lane. Newton's
method on a piecewise-linear curve can jump from one segment past its
neighbor and back again. A typical case is a surge arrester, whose curve is
steep inside its knee and flat outside it in both polarities. When the
open-circuit voltage falls back below the protective level, the update from
a held current above the knee can land on the outer segment of the opposite
polarity, and the group can still be unconverged after three iterations.
The limiter stops an update at the first current of the adjacent segment, so
that the next iteration evaluates the curve there, with a new segment search.
The same rule slows large moves, as section 12.5 shows.

CTRL[8] LIMITER enables the limiter and resets to 0. The revision field of ID
reads 0x0B in revision B. A revision B block whose LIMITER has been clear
since the last ``clk_core`` reset behaves exactly as revision A at every
functional port and in every register, except the revision field of ID.
Scan shift mode is outside this statement, because the scan chains of
revision B are longer and ``scan_out`` differs at the same shift count.

12.1 Enable
-----------

LIMITER is taken at beat 0 together with ITERLIM and TOL (section 4.8) and
holds for the whole step. A CTRL write during a step changes the bit at once,
as a read of CTRL shows, but the solver uses the new value from the next
step's beat 0. A step that took LIMITER set can therefore still clip while
CTRL reads 0. A write that lands at the edge that accepts beat 0 acts on the
next step (section 5.2). A ``clk_core`` reset clears LIMITER.

A lane whose previous step ended on a pivot failure, as its bit of
STATUS.PIVFAIL shows, runs the step without the limiter whatever LIMITER
holds. The step after that uses LIMITER again. A ``clk_core`` reset clears
STATUS, so every lane of the first step after the reset follows LIMITER.
Section 12.2 gives the reason.

12.2 Arithmetic
---------------

The limiter acts in the update of section 4.7, between the sum i_e + x_e and
the clamp. L is 1 when the lane runs the step with the limiter (section 12.1)
and 0 otherwise. k_e is the segment that the iteration's own search (section
4.2) found for the current i_e at its start, m_e = min(n_e, 64), and
clamp(v) = min(max(v, -C), +C) with C = CLAMP[22:0]. For e in U the update is

.. code-block:: text

   s_e   = i_e + x_e                                  25 bits
   a_e   = (L = 1) and |x_e| > TOL                    limiter acts on e
   hi_e  = I_e[k_e + 1]                               exists if k_e + 1 < m_e
   lo_e  = I_e[k_e] - 1                               exists if k_e > 0, 25 bits
   u_e   = hi_e   if a_e, hi_e exists and s_e > hi_e
   u_e   = lo_e   if a_e, lo_e exists and s_e < lo_e
   u_e   = s_e    otherwise
   i_e   = clamp(u_e)
   c_e   = clamp(u_e) != clamp(s_e)                   e is clipped
   delta = max over e in U of |x_e|

TOL is the value taken at beat 0, and ``|x_e|`` is compared with it exactly as
in the convergence test of section 4.8. The iteration is clipped when c_e
holds for any e in U. delta is taken from the step x before the limiter. A
clipped element has ``|x_e| > TOL``, so a clipped iteration never meets the
convergence test, which revision B keeps as section 4.8 states it.

The search gives I_e[k_e] <= i_e when k_e > 0, and I_e[k_e + 1] > i_e when
hi_e exists, for any table. An upward clip therefore needs x_e > 0 and a
downward clip x_e < 0. The limiter shortens a step but never reverses it.

The rules give the following outcomes.

- A step of at most TOL is never clipped, so a solution within TOL of a
  breakpoint converges as in revision A, also with ITERLIM = 1. A step of
  zero is never clipped, so TOL = 0 keeps its meaning.
- An update that lands exactly on I_(k+1), or exactly on I_k - 1, is not
  clipped, because the sum does not pass the bound. An update that lands
  exactly on I_k stays in segment k.
- An update that would pass two or more breakpoints stops at the adjacent
  one, I_(k+1) or I_k - 1.
- A bound at or beyond the clamp never clips. The clamp brings the bound and
  the sum to the same current, so the clamp alone acts, as in revision A.
  lo_e is -2^23 - 1 when I_k = -2^23, and that bound never clips either.
- Segment 0 has no lower bound and the last segment no upper bound, because
  they extend to the ends of the current range. An element in segment 0 is
  never clipped downward, one in its last segment never upward, and one with
  n_e of 0 or 1 never at all.
- Each element is clipped against its own bounds, and the other elements of
  the group take their full step in the same iteration. The step is not
  scaled as a vector, because that needs a division on the update path. The
  next iteration corrects the coupling.
- A masked element has no update and is never clipped.
- The next iteration is the evaluation at the clipped point. It counts in
  ITERS and against ITERLIM like any other. A clip in the last iteration that
  ITERLIM allows leaves the group flagged not converged, and its clipped
  currents are injected and held. ITERLIM = 0 runs no iteration, so nothing
  is clipped.
- A pivot test fails before any current of its iteration is updated (section
  10.3), so an iteration with a pivot failure has no clip. The rule of
  section 4.8 applies unchanged. The injected currents are those at the start
  of the failing iteration, which can be clipped values of the iteration
  before, and the held currents are 0 (section 3.4).
- A clip can stop a current on the first current of a segment whose pivot
  fails, where revision A steps past that segment. The lane's next step
  starts from zero current (section 3.4) without the limiter (section 12.1),
  so it leaves the segment as revision A does. With I = {0, 0x080000,
  0x09999A}, R = {1.0, -1.0, 1.0} pu, continuous V, Z11 = 1.0 pu and
  v_oc = 2.0 pu, the first step injects 0x080000 with PIVFAIL set, and the
  next one converges to 0x119998 as revision A does. A group whose solution
  moves across such a segment again on a later step fails again on that
  step. With v_oc alternating between 2.0 and 0.6 pu in the same group,
  every step at 2.0 pu injects 0x080000 with PIVFAIL set, where revision A
  injects 0x119998.
- The held currents are the final currents, clipped or not (section 3.4). A
  step starts from its held currents whatever LIMITER was in the step before,
  so the bit can be changed between any two steps.

For a table whose breakpoints rise strictly, and a current within the
clamp, a current moves at most one segment in an iteration and at most
ITERLIM segments in a step. A group whose solution lies further away ends
the step not converged and comes nearer in the following steps (section
12.5). The following cases are exceptions.

- Breakpoints that do not rise. With n = 4 and I = {0, 0x080000, 0x040000,
  0x0C0000}, the current 0x04CCCD is in segment 2, and its downward clip to
  0x03FFFF is searched as segment 0.
- A duplicate breakpoint. With n = 4 and I = {0, 0x040000, 0x040000,
  0x0C0000}, segment 1 is empty, and a downward clip from segment 2 is
  searched as segment 0.
- CLAMP lowered between steps below a held current. The clamp then moves the
  current across any number of segments, also against the direction of the
  step, and the element does not count as clipped.

12.3 Status
-----------

ITERS[4l+19:4l+16] (CLIPS) gives the number of clipped iterations of lane l
in the last step, 0 to 3. It is updated at the step end together with the
rest of ITERS, so after LIMITER has been cleared it still shows the last
step's count until the next step ends. It reads 0 after a step that the lane
ran without the limiter.

A step run with the limiter can differ from revision A in the results of the
following table, and in no other register or port.

============================  ===============================================
Result                        Difference
============================  ===============================================
``lout_data``, held currents  a current stops at a bound, so the step can end
                              on another current
``lout_nconv``, STATUS.NCONV  a group can converge in another step, or end
and NCSTEPS                   a step on a clip
ITERS[4l+3:4l]                more or fewer iterations
CLIPS                         0 in revision A
STATUS.PIVFAIL                a clip can stop a current in a segment whose
                              pivot fails, or keep it out of one
============================  ===============================================

12.4 Schedule and size
----------------------

The limiter needs I_k and I_(k+1) of each element at its update, in cycles
56, 59 and 62 (section 10.3). The search already reads both, so no table read
is added. Write the result of the search as k = h + 2^j - 1, where j is the
number of trailing one bits of k and bit j of h is 0. The probe of bit j is
h + 2^j = k + 1. It is rejected, and every later probe is accepted, so for
k < 63 the last rejected probe is always k + 1, and its read has returned by
the compare of the last probe (cycles 15, 16 and 17). It was rejected because
k + 1 >= n_e, which means hi_e does not exist, or because I[k+1] > i_e. In
revision B the search keeps, in one register an element, the breakpoint and
the existence flag of its last rejected probe, taken from the segment
register one cycle after the compare so that the search loop itself is not
lengthened. The last value held is therefore I_(k+1).

The next iteration's search reloads element 1's segment registers with entry
0 at the end of cycle 60 (section 10.2), two cycles before element 1's
update. One set of bound registers of the limiter takes the clamped bounds,
and whether each lies inside the clamp, of the element that is updated next:
element 3 in cycle 55, element 2 in cycle 58 and element 1 in cycle 60, the
last cycle before the reload. A set for each element, filled at cycles 16 to
18, gives the same results for about 900 more cells.

The compares of s_e with hi_e and lo_e are made on the carry-save form of
i_e + x_e, beside the adder and the clamp compares, so that they do not wait
for the sum, and a_e uses the compare of ``|x_e|`` with TOL that the
convergence test already makes. C is static during a step. An upward clip then
counts when hi_e < C and s_e > -C, and a downward clip when lo_e > -C and
s_e < C, which are the cases in which clamp(u_e) differs from clamp(s_e).
The update keeps its single cycle, with about 8% more logic on the update
path, so the schedule stays at 63 cycles. A clipped iteration takes as long
as any other.

The cycle counts with and without a clip are listed in the following table.

============================================  ==========  ==========  =====
Figure                                        Revision A  Revision B  Bound
============================================  ==========  ==========  =====
iteration schedule                            63          63
ITERCYC, with or without a clip               69          69          80
step of three iterations, every one clipped   201         201         272
============================================  ==========  ==========  =====

The iteration keeps 11 cycles of margin against its bound. If synthesis needs
a second update cycle, element 1's current is registered one cycle later, the
schedule grows to 64 cycles, and the figures become 70 and 204.

12.5 Large moves
----------------

The limiter moves a current at most one segment an iteration, so a move
across N segments takes at least N / ITERLIM steps, rounded up, and each of
them that ends on a clip is flagged not converged. On arrester and reactor
curves this mostly delays the solution, as the following cases show.

The reference model gives the injected currents of the following table for
an arrester curve of 14 segments with breakpoints at 0, 0.0075, 0.01, 0.02,
0.05, 0.1, 0.2, 0.5, 1, 1.5, 2, 3, 4 and 5 pu and voltages of 0, 0.90, 0.93,
0.96, 1.00, 1.04, 1.08, 1.14, 1.20, 1.24, 1.27, 1.32, 1.36 and 1.40 pu there.
Segment 0 runs through the origin with a slope of 120 pu, also below it, and
the last segment keeps the slope of 0.04 pu. Z11 is 0.05 pu, and TOL and
ITERLIM have their reset values. Each entry is one step in pu, and * marks a
step flagged not converged.

======================================  =================  ===============================
Case                                    LIMITER clear      LIMITER set
======================================  =================  ===============================
surge: held 0, v_oc 1.45 pu             1.000*, 2.800      0.020*, 0.200*, 1.500*, 2.800
surge: held 0, v_oc 1.60 pu             2.240*, 4.444      0.020*, 0.200*, 1.500*, 4.000*,
                                                           4.444
fall: held 2.8 pu, v_oc 0.80 pu         -1.567*, 0.007     1.000*, 0.100*, 0.010*, 0.007
======================================  =================  ===============================

During the surge at 1.45 pu the arrester carries less than 1% and then 7% of
its current for the first two steps (4 us), which a hardware-in-the-loop
test sees as an overvoltage. In the fall case revision A injects a current
of the wrong sign for one step, and the limiter avoids it at the cost of two
more flagged steps. These cases, the pivot failure that recurs under an
alternating drive (section 12.2), and the cost of the limiter on the
customer's own arrester and saturation models are points for the
customer's validation of revision B.

13. Spare cells
===============

Both revisions carry groups of spare cells in their base layers, so that a
late fix can be made in metal only. The spares take no part in the function
and are not scanned. They are placed by the flow after scan stitching and
before the clock tree, and every spare cell is named ``spare_gNN_KIND``,
which the stitcher, the scan flush and the floorplan target check use to
find them.

13.1 Groups
-----------

Each group holds one cell of each kind in the following table, 14 cells in
all, and takes 62.4 um of row, 236 um2. The cells stand in four neighbouring
rows about 17 um wide: the two flops in one row each, the gates and ties in
the other two.

===========  =================  ====================================================
Kind         Cell               Pins
===========  =================  ====================================================
inv          sg13g2_inv_1       A tied low, Y open
nand2        sg13g2_nand2_1     A, B tied low, Y open
nor2         sg13g2_nor2_1      A, B tied low, Y open
aoi21        sg13g2_a21oi_1     A1, A2, B1 tied low, Y open
oai21        sg13g2_o21ai_1     A1, A2, B1 tied low, Y open
mux2         sg13g2_mux2_1      A0, A1, S tied low, X open
xor2         sg13g2_xor2_1      A, B tied low, X open
buf          sg13g2_buf_2       A tied low, X open
dffr         sg13g2_sdfrbpq_1   D, SCD, SCE tied low, RESET_B tied high, CLK on
                                ``clk_core``, Q open
dffrs        sg13g2_sdfbbp_1    D, SCD, SCE tied low, RESET_B and SET_B tied high,
                                CLK on ``clk_core``, Q and Q_N open
tie_low0..2  sg13g2_tielo       drive the 23 low inputs, at most 8 each
tie_high     sg13g2_tiehi       drives the 3 high inputs
===========  =================  ====================================================

The gates, the ties and the tie nets are dont_touch, so that no repair
resizes, buffers or removes them. The flops are left free, because the
clock tree builder must connect their clock pins. A fix takes a tie cell's
constant from the group's own tie nets.

13.2 Spread
-----------

The rows are divided into 10 um tiles, 14,122 of them in the outline. Every
tile must lie within 100 um of a group centre. Tiles within 20 um of a
register of the lanes' multiply-accumulate units or reciprocal, of the
sequencer, or of the register port, about half of them, must lie within
95 um, since late fixes are most likely there. Groups are placed on a
hexagonal lattice of 173 um by 150 um, which covers 100 um, with the phase
on a 20 um grid that needs the fewest groups. Each lattice point moves to
the nearest row tile, and each tile left out of reach, at the macro edges,
in the channels and in the dense tiles, gets a group of its own. Groups
inside the link and pass-through regions join those regions. After the
placement is legalized, a tile more than 10 um beyond its radius from every
group gets a further group, and the placement is legalized again.

A cell lies up to 7 um from its tile's centre and a group's cell up to about
9 um from the group's centre, so the distance from any standard cell to the
nearest spare of each kind is held at 115 um or less by the floorplan target
check. Covered from the groups' centres alone, one cell of revision B lay
120.0 um from a spare flop (run r39). Revision B, the grade and the
derivative therefore also measure every row tile against the placed spare
cells of each kind, and a tile more than 108 um from a kind gets a further
group (section 14.5).

The lower bound on the count is set by the row area. A hexagonal lattice
covers 2.6 r2 a group at radius r, so 1.41 mm2 of rows at 100 um needs at
least 54 groups, 1.6% of the cell area. The macros cut the rows into bands
and strips whose edges need groups of their own, which brings the count to
about 75 at a uniform 100 um and to 86 with the dense tiles. The budget of about 1 to 2% of the cell area is therefore exceeded
by about half a point in both revisions (section 13.4).

13.3 Clock of the spare flops
-----------------------------

Both spare flops of every group hang on the ungated ``clk_core`` tree as
leaves of their own. The tree builder balances them with the other sinks,
so a fix that needs a register finds one whose clock is already timed. An
enable is built with the group's MUX2 in front of D, and a reset by
connecting RESET_B to the released core reset net. The cost is the clock
power of 172 flops and their leaf buffers, which is paid every cycle. In
run r16 the workload of revision A drew 1.09 mW in the spare flops and
0.63 mW more in the clock tree than in run r14 without spares, 1.7 mW of
the block's 23.0 mW at the typical corner. Flops with a tied clock would cost nothing until used, but a
fix would then join a clock pin to a leaf net in metal without balancing,
and the leaf's other sinks and the new register would lose hold margin
that no repair could restore after tapeout. A leaf buffer drives up to 8
sinks, the library's fanout limit, so such a fix would also need a spare
buffer as a new leaf. Power is not a target of the block, and a fix that
cannot be timed costs a base-layer revision, so the flops are clocked.

The four-lane derivative has a power goal, and its 234 spare flops drew
1.48 mW in their clock pins and 0.94 mW in the tree to them (run r26), so
its flops hang behind spare clock gates held closed (section 15.12). A
group's gate draws about 2 uW on the workload, its clock pin alone. The
gates are built into the tree with their enables open, so the tree builder
balances the spare flops with their neighbours as it does the flops of any
gated branch, and a metal-only fix that opens a gate starts a clock that is
timed already. The enables are tied low after the tree, which makes the
spare flops constants for timing: no exception is written for them, and no
report of sign-off shows them. ``make revb4l-check-spare-gates`` opens every
spare gate by case analysis on the routed layout and holds every spare flop
to within 0.15 ns, the tree's skew target, of the mean clock arrival of its
eight nearest functional registers, and to a hold slack of 0 or more when
its D pin is fed from the nearest register over no wire, at the slow and
fast corners. Section 15.12 gives the figures of the released layout.

13.4 Area and utilization
-------------------------

The spares of both revisions are listed in the following table. Utilization
is given on the basis of section 11.2, at the floorplan, and for the placed
design. The figures come from run r16, and run r17 rebuilt the same
layouts.

===============================  =================  =================
Figure                           Revision A         Revision B
===============================  =================  =================
groups                           86                 84
spare cells                      1,204              1,176
spare area                       20,285 um2         19,813 um2
share of the placed cell area    2.46%              2.24%
utilization at the floorplan     50.9%, 52.2%       55.0%, 56.3%
without and with spares
utilization of the placed        52.8%, 54.1%       56.7%, 58.0%
design without and with spares
farthest cell from a spare       112.4 um (AOI21)   112.8 um (NAND2)
===============================  =================  =================

13.5 Fixes served
-----------------

A fix is served if its logic fits the spares within reach of the cells that
it changes, and its wires fit the free tracks of Metal2 to Metal5. The
following fixes are served:

- a changed or added gate term in a data or control path, such as an
  inverted condition, an added AND, OR or XOR term, or a changed select;
- a new register bit on ``clk_core``, with an enable through MUX2
  recirculation and a reset through RESET_B;
- a buffer on a long or slow net, or a delayed copy of a signal for hold.

The following fixes are not served:

- a new register bit behind a clock gate, or on ``clk_cfg``, since the
  spare flops hang on the ungated ``clk_core`` tree, and moving a clock pin
  to another leaf would upset that leaf's balance;
- a change that needs more cells than the groups within about 115 um hold,
  for example a new adder bit or a new comparator;
- a change of an SRAM, a port, a pin or the scan chains. A spare flop that
  takes a function stays outside the chains, so its bit is not scan-tested.

In the four-lane derivative a fix that takes a spare flop first opens the
group's spare gate: its GATE pin moves from ``spare_gNN_low3`` to the
group's high tie net ``spare_gNN_high``, and both flops of the group are
then clocked. A new register bit behind a clock gate is served there as
well, with GATE on the enable net of that gate instead, where the enable
meets the spare gate's clock-gating check. SCE stays tied low, so the
opened flops are not clocked in shift mode, and they stay outside the
chains.

14. Speed grade at 150 MHz
==========================

The speed grade is revision B with ``clk_core`` at 150 MHz (6.666 ns), so
that 270 cycles fill a time step of 1.8 us. Its function, outline, pins, pin
order and two-cycle pass-through are those of revision B, bit for bit.
``clk_cfg`` stays at 50 MHz and scan shift at 20 MHz, and the uncertainties,
derates, drivers, loads and port budgets in nanoseconds are unchanged. The
grade is built from revision B's sources with its own patches of the
constraints and three layout steps of its own (section 14.5), and is signed
off as a third level beside revisions A and B.

14.1 Cycle budgets
------------------

The cycle counts of revision B are unchanged in the grade. They are listed
in the following table against the bounds at 150 MHz.

==============================  ==========  ==========  ========
Figure                          Revision B  Grade       Bound
==============================  ==========  ==========  ========
clk_core period                 7.35 ns     6.666 ns
ITERCYC                         69          69          80
step, first beat in to last     201         201         270
beat out
step time                       1.48 us     1.34 us     1.8 us
==============================  ==========  ==========  ========

The reciprocals p1, p2 and p3 run one after another in every iteration
(section 10.3), and each runs five dependent passes through its shared
multiplier, one a cycle. A change that adds cycles to the iteration must
fit the 11 spare cycles of ITERCYC. The cost of each change that was
considered is listed in the following table.

=====================================  ==========  =======  ==============
Change                                 Iteration   ITERCYC  Step
=====================================  ==========  =======  ==============
register inside the reciprocal's       +12 to +15  81-84    exceeds 80
multiplier loop (each pass 2 cycles)
one register after each reciprocal     +3          72       210
one more MAC stage                     +7          76       222
one MAC stage and a register after     +10         79       231
each reciprocal
reciprocal loop restructured, passes   0           69       201
one cycle each
=====================================  ==========  =======  ==============

No change was made. No path of the grade fails after the clock tree or
routing, and the one miss at placement, 0.069 ns on the MAC operands, lies
within 5% of the period and is repaired at the tree (section 14.3).

14.2 Register-stage budgets
---------------------------

Every ``clk_core`` stage loses 0.684 ns against 136 MHz. The SRAM read stage
is the tightest. With clock to DOUT of 5.40 ns at the slow corner, the 5%
late derate and 0.21 ns of setup uncertainty, a read leaves
6.666 - 0.21 - 1.05 x 5.40 = 0.79 ns for the wire from DOUT, the setup of the
capturing scan flop (about 0.38 ns) and the skew between the macro's clock
pin and that flop. No logic stands between DOUT and the flop, and each
macro's clock pin is clocked from the same branch as its capture flops and
ahead of them (section 14.5).

Sign-off counts port budgets from the mean clock arrival at the port
registers, so the clock insertion delay is not subtracted from them. The
time left inside the block at the slow corner, before derates, is given in
the following table.

==========================  ================  ======================
Interface                   Outside budget    Inside the block
==========================  ================  ======================
link in and link out        2.8 ns            3.66 ns
pass-through input          3.1 ns            3.36 ns
pass-through output         3.5 ns            2.96 ns
register port (clk_cfg)     9.0 ns            10.79 ns
scan test ports, func mode  40% of period     2.67 ns
==========================  ================  ======================

The east-edge output registers of the pass-through stay within 0.25 ns of
the mean arrival of ``clk_core`` at the port registers, like every other
port register, rather than being clocked early. Crossings between the
clocks and the wire of ``rst_core_n`` to its synchronizer are bounded by
the faster period, 6.666 ns.

14.3 Where the time goes
------------------------

Revision B's released layout meets the grade's constraints. Sign-off's
timing checks on it at 6.666 ns give a setup slack of +0.017 ns and a hold
slack of +0.026 ns (run r19). Laid out afresh at 6.666 ns with revision B's
flow, revision B's RTL keeps positive slack in every group at every stage
but placement, where the MAC operands miss by 0.069 ns. The worst setup path
of each group in run r19 is listed in the following table, with wires taken
from the flow's estimates or its extraction, in the functional mode at the
slow corner. "Logic" is the netlist of that layout timed without wires and
with ideal clocks.

=================================  =======  ======  ======  ======  ==========
Group                              Logic    Placed  Clock   Routed  Released B
                                                    tree            at 6.666
=================================  =======  ======  ======  ======  ==========
reciprocal loop                    +1.219   +0.475  +0.412  +0.367  +0.043
MAC accumulation and operands      +1.135   -0.069  +0.571  +0.484  +0.253
lane control (schedule to pivot)   +1.530   +0.021  +0.649  +0.551  +0.277
segment search                     +2.062   +1.041  +1.474  +0.750  +0.543
SRAM read                          +0.468   +0.415  +0.418  +0.409  +0.278
SRAM address and data              +5.018   +3.692  +2.267  +2.259  +2.896
step limiter                       +1.864   +0.365  +0.847  +0.894  +0.463
input ports                        +2.232   +0.387  +0.181  +1.006  +0.825
=================================  =======  ======  ======  ======  ==========

The reciprocal loop is logic: its worst path takes 4.88 ns in its cells
without wires and 5.72 ns routed, and the wires themselves add under
0.01 ns. The other 0.84 ns is the load of the placed wires on the cells.
Launch and capture share one clock gate, so the clock costs 0.02 ns, the
derates on the shared clock path less the reconvergence credit. The same
loop took 5.94 ns in revision B's released layout, so placement moves it
by about 0.2 ns here. The MAC and lane control paths
lose about 1.2 ns of load at placement, which repair at the clock tree
recovers. The SRAM read path carries no logic, and its slack is set by
clock to DOUT, the capture flop's setup and the skew between them.

14.4 RTL
--------

The grade's RTL is revision B's, unchanged. The grade's testbench runs,
model tests, cycle counts and pass-through latency are therefore those of
revision B, and equivalence is proved between the grade's netlists and
that RTL.

14.5 Layout
-----------

The grade keeps revision B's floorplan, outline, rows, pins and pin order,
and its spare groups with the same spread. Three steps differ from
revision B's flow.

- Each SRAM's clock pin is moved, after the clock tree is built, from its
  own delay chain onto the net that feeds the clock gate of its capture
  flops, and one new buffer then drives just that gate and the macro. The
  capture flops sit two tree levels below the gate, so they are clocked
  0.50 to 0.59 ns after their macro, which the read stage gains. The
  macro's inputs, whose hold times reach 1.08 ns at the slow corner, gain
  the same amount of hold and need fewer delay cells.
- The spare groups are held FIRM once placed, so that they stay where the
  spread check sees them and take no part in later legalization. In
  revision A, spares left movable made the setup repair after the clock
  tree give up its buffering and the route stage downsize 711 cells, which
  cost the reciprocal loop 0.32 ns (run r18). Before they are held, every
  row tile is measured against the placed spare cells of each kind, and a
  tile more than 108 um from a kind gets a further group. The spare stage
  covers tiles from the groups' centres only, and in the grade's first
  layout a cell lay 115.8 um from the nearest spare flop, beyond the
  floorplan check's 115 um. The measure by kind added 6 groups, 92 in all.

- The port step after the tree moves a port register's clock gate or leaf
  up the tree when it is more than 0.05 ns late, as at every level. In the
  grade's first whole sign-off, with the step's former trigger of 0.12 ns,
  the link-in registers behind one gate lay 0.28 ns after the clock's mean
  once routed, though the port step had estimated them 0.11 ns late at the
  tree.

Holding the capture flops in regions in front of their macros' pin edges
was tried for all eight macros and for the two Thevenin banks alone. It
made placement miss by 0.30 and 0.62 ns, since the flops' loads are the
lanes' operand selects, and the spare stage then found tiles out of reach.
The capture flops are placed freely, on average 56 to 83 um from their
DOUT pins, beyond the 20 um keep-out and the 15 um pin band (run r20).

14.6 Area, utilization and power
--------------------------------

The grade is compared with revision B in the following table. Utilization
is on the basis of section 11.2, without and with the spares. Both
columns come from run r42.

==================================  ====================  ====================
Figure                              Revision B            Speed grade
==================================  ====================  ====================
setup and hold slack, sign-off      +0.457, +0.029 ns     +0.210, +0.015 ns
cells after synthesis               51,324                52,122
cells after routing                 60,543                61,707
standard-cell area, final           954,253 um2           959,941 um2
spare groups, share of placed       91, 2.42%             92, 2.42%
cells
utilization at the floorplan        54.9%, 56.3%          55.3%, 56.7%
utilization placed                  56.7%, 58.1%          57.3%, 58.7%
power, workload, typical            24.3 mW               25.9 mW
static IR drop, worst rail          0.095%                0.106%
==================================  ====================  ====================

The grade's worst setup path runs through lane 1's reciprocal, from the
operand register ``operand_a_q[14]`` to a quotient bit. The placed
utilization without spares stays within the floorplan check's 58%. Power
rises by 7% with the clock, and the static drop stays far below 3%.

15. Four-lane derivative
========================

The four-lane derivative is revision B's function at LANES = 4, for a chip
whose network has four coupled groups of nonlinear elements, twelve
elements a step. It runs at 136 MHz with revision B's clocks, modes, port
budgets and two-cycle pass-through, and keeps revision B's pin names, pin
edges and pin order in an outline of its own with ten SRAM macros. It is
built from revision B's sources with the lane patch of ``eco/`` and signed
off as a fourth level, ``nlsolver-revb-4l``, beside revisions A and B and
the 150 MHz grade.

15.1 Function
-------------

Every unit is revision B's, with the package constant ``LANES`` set to 4.
The following table lists what a host or a neighbour sees differently.

================================  ================================  ================================
Item                              Revision B                        Derivative
================================  ================================  ================================
ID                                0x4E4C0B03                        0x4E4C0B04
groups, elements a step           3, 9                              4, 12
link-in group 3,                  ignored                           element b+1 of group 3
``lin_data[95:72]``
link-out group 3,                 0                                 current of group 3
``lout_data[95:72]``
``lout_nconv[3]``                 0                                 not-converged flag of group 3
EMASK                             bits [8:0]                        bits [11:0]
SEGCNT3, lane 3 table windows,    read 0, writes ignored            lane 3's
lane 3 fields
of ITERS, STATUS NCONV and
PIVFAIL bit 3
================================  ================================  ================================

The link protocol, the register map, the settings, the bank swap and the
resets are revision B's. Both lane counts store and read back the Thevenin
words of group 3, and at three lanes no lane uses them.

15.2 Thevenin broadcast and cycle budgets
-----------------------------------------

The sequencer reads three Thevenin words a lane from the active bank, one a
cycle, in cycles 1 to 12 of a step instead of 1 to 9, and the last word is
back from the bank in cycle 15. A lane's first iteration waits in cycle 16 of
its schedule (section 10.4) until it holds its three open-circuit voltages
and its three words. Lane 3's last word reaches it before that cycle, so no
lane waits, and the cycle counts are revision B's. The following table gives them as the testbench measures them at four
lanes.

==============================  ==========  ==========  ========
Figure                          Revision B  Derivative  Bound
==============================  ==========  ==========  ========
ITERCYC                         69          69          80
step, first beat in to last     201         201         272
beat out
pass-through latency            2 cycles    2 cycles    2 cycles
==============================  ==========  ==========  ========

15.3 Memories
-------------

The derivative has ten SRAM macros: the two Thevenin banks and a segment
and a voltage table in each of the four lanes. A Thevenin bank holds
16 topologies x 4 groups x 3 words, 192 of its 256 words, at the addresses
of section 7, where group 3 is used. Each lane table holds
3 elements x 64 segments, 192 of 256 words. The address maps are those of
section 7.

15.4 Sizes
----------

Revision A's RTL and the derivative were both synthesized at four lanes
from the current RTL (run r22). The figures are listed in the following
table. Cells are standard cells without the SRAMs, and the cell area with
scan flops counts every flop as its scan equivalent.

==============================  ====================  ====================
Figure                          Revision A, 4 lanes   Derivative
==============================  ====================  ====================
cells                           62,777                67,675
registers                       8,149                 8,822
clock gates                     207                   228
logic cells                     54,421                58,625
cell area with scan flops       1,033,424 um2         1,116,077 um2
==============================  ====================  ====================

With the lane-gate patch of section 15.11 the derivative synthesizes to
67,157 cells, 8,834 registers and 232 clock gates (run r30). The planned
count at four lanes stays 33,500 with the limiter. The derivative's
synthesis lies 100% above it, for the reasons of section 11.1, and the miss
is listed as an open item. The specification's ceiling for
the derivative is 67,000 cells, twice the plan.

15.5 Outline
------------

The outline follows the rule of section 11.2 on the four-lane base netlist,
revision A's RTL at LANES = 4, not on the derivative's own netlist, so that
revision B's function lands near 55% as it does in the released outline.
The ten macros take 623,053 um2, so the core is
623,053 + 1,033,424 / 0.51 = 2.65 mm2 at an aspect of 2:1. On the 0.48 um
site and 3.78 um row grid revision A's floorplan rounds this to
2302.08 x 1149.12 um, which with the released margins of 10.08 um east and
west and 11.34 um north and south gives a die of 2,721,201 um2, over the
specification's 2,720,000 um2. The core is therefore three site columns
narrower. The outline is given in the following table, and is written as
fixed numbers into the derivative's floorplan.

==============================  ======================
Figure                          Derivative
==============================  ======================
core                            2300.64 x 1149.12 um
die                             2320.80 x 1171.80 um
die area                        2,719,513 um2
core left free by the macros    2,020,658 um2
base netlist at the floorplan   51.1%
derivative at the floorplan     55.2%
==============================  ======================

15.6 Floorplan
--------------

The macros follow the data flow of each lane as in section 11.3: a lane's
logic lies between its segment and voltage tables, with both tables' pins
facing it. The south row holds lane 0's two tables at the west and lane
1's segment table at the east, in orientation MX. The north row holds lane
2's two tables at the west and lane 3's segment table at the east, in
orientation R0, and leaves a channel of 670.6 um for the north pins. The
middle band holds the Thevenin banks back to back at its west end, 150 um
from the west edge (lower R0, upper MX), and lane 1's and lane 3's voltage
tables back to back at its east end, 100 um from the east edge (lower R0
facing lane 1, upper MX facing lane 3). The macros' places are given in the
following table, lower-left corners in um.

=================================  ========  ========  ======
Macro                              x         y         Orient
=================================  ========  ========  ======
lane 0 segment table (256x48)      10.08     11.34     MX
lane 0 voltage table (256x32)      626.88    11.34     MX
lane 1 segment table (256x48)      1714.08   11.34     MX
lane 2 segment table (256x48)      10.08     1041.68   R0
lane 2 voltage table (256x32)      626.88    1041.68   R0
lane 3 segment table (256x48)      1714.08   1041.68   R0
Thevenin bank 0 (256x48)           160.32    457.12    R0
Thevenin bank 1 (256x48)           160.32    595.90    MX
lane 1 voltage table (256x32)      1793.76   457.12    R0
lane 3 voltage table (256x32)      1793.76   595.90    MX
=================================  ========  ========  ======

Keep-outs, pin bands and end bands are revision B's. Every macro keeps
20 um along its long edges and 40 um at its ends, a band of 15 um in front
of its pin edge is kept free of cells, and a band of 60 um beyond each end
takes cells at 35% at most. The legalizer keeps every cell out of these
end bands, so the 60 um strip between the east pair and the core edge is
left without rows. The link units and the first pass-through stage are
held in the west strip, the second stage in the east strip, and the rest of
the logic is placed freely.

15.7 Pins
---------

Every pin keeps revision B's edge and its order along that edge. The west
edge carries both links between 150.1 and 769.7 um and ``pt_in`` in the
pass-through band between 769.7 and 1021.7 um, clear of every macro, and
the east edge carries ``pt_out`` level with ``pt_in``. The north pins are
revision B's, on Metal2 and Metal4 at revision B's pitch, shifted east by
144.96 um so that the clocks stand in the middle of the north channel. The
pin positions are listed in the integration notes, section 12. The chip
keeps them, so the flow places the pins from a list of the released
positions (``eco/revb4l_released_pins.tcl``).

15.8 Clock tree, grid and spares
--------------------------------

The clock trees, the power grid and the spare cells are built by revision
B's flow, with the steps of the 150 MHz grade and settings of the
derivative's own.

- The tree is built of buffers and inverters up to 8x, and the sinks of a
  leaf lie within 100 um of each other (``eco/revb4l_tree.tcl``). With 16x
  cells and no such bound the leaves that gather clock gates spanned up to
  1.1 mm and switched in every cycle (runs r27 and r28).
- The port step after the tree moves a port register's clock gate or leaf
  up the tree when it is more than 0.05 ns late, as at every level. The
  link-in group holds 208 registers over a pin band 620 um long, and the
  lane gates make the tree about 0.3 ns deeper than in release 1.3.
  Registers without a clock arrival, the spare flops behind their closed
  gates, stay out of the mean. The step made no move in run r42, and every
  port register lies within 0.196 ns of the clock's mean by the own check.
- The spare groups are measured by kind and held FIRM once placed, with
  the spread check at 115 um. Each group holds a spare clock gate and a
  fourth tie cell (section 15.12). Run r42 has 114 groups, 1,824 cells and
  31,233 um2, 2.70% of the placed cell area.

The SRAMs' clock pins stay on the tree that the builder makes, as in
revision B. Each macro's read-data flops are held in a region three rows
(11.34 um) deep in front of its pin edge, beyond the keep-out and the pin
band, over the macro's width (``eco/revb4l_read_regions.tcl``). They lie
50 to 71 um from their pins on average and 155 um at most (run r30),
against 104 to 697 um and 1.1 mm in release 1.3, and the worst SRAM read
path gained 0.38 ns in a trial (run r29). The read nets' capacitance is
listed in the following table against the macros' A_DOUT limit of 64.0 fF
in the slow Liberty, as ``make revb4l-read-nets`` extracts it at the slow
corner.

=================================  ==========  ==========  ==========
Macro                              Mean (fF)   Max (fF)    Limit (fF)
=================================  ==========  ==========  ==========
lane segment tables (4)            10.3-11.4   21.4        64.0
lane voltage tables (4)            9.2-10.5    21.9        64.0
Thevenin banks (2)                 12.2-13.1   28.4        64.0
=================================  ==========  ==========  ==========

A read net switches as often as its flop's output, which carries the same
data on, so the shorter read nets move wire from one side of the flop to the
other and save no power (run r29).

The grid is revision B's: Metal1 rails, TopMetal1 stripes north-south at a
pitch of 75.6 um as the block's supply pins, and Metal5 stripes over the
SRAMs only. The wider outline has 61 TopMetal1 stripes, and the chip's
TopMetal2 straps of section 5 of the integration notes cross them at 180
VDD and 186 VSS feed points, which ``flow/feed_points.py`` writes from the
floorplan into the derivative's sign-off settings.

15.9 Power and IR drop
----------------------

Sign-off's power is that of the locked testbench's workload at the typical
corner, with the four-lane vectors of release 1.3. The run has 35,308
``clk_core`` cycles. The first step starts at cycle 27,322, so 77% of the
run loads the tables and registers through the register port with every
lane idle, and the 48 steps take 21.6% of it. The pass-through bus takes new
random data in every cycle. The figure is therefore the power of this test,
not the steady state of a running chip, whose lanes work for up to 240 of
every 272 cycles and whose lane gates are then open most of the time.

Release 1.3 drew 26.9 mW on this workload (run r25), against the
specification's goal of 24.2 mW for the derivative. The lane gates
(section 15.11), the spare gates (section 15.12) and the tree settings of
section 15.8 bring it to 19.8 mW (run r30). The following table gives the
figure by kind.

==============================  ==========  ==========
Kind (mW)                       r25         r30
==============================  ==========  ==========
register clock pins             8.18        3.57
register data, internal         2.83        2.84
register outputs, switching     1.35        1.34
clock gates                     0.49        0.19
clock tree buffers and wires    6.08        3.62
logic                           5.11        5.43
SRAMs                           2.80        2.80
leakage                         0.02        0.02
total                           26.86       19.81
==============================  ==========  ==========

The pass-through's 384 flops and 192 busy wires draw about 9 mW, more than
a third of the rest, and are fixed by its function. The static drop at
19.8 mW, with the feed points of section 15.8, is 0.122% on the worst rail,
far below 3%.

15.10 Area, utilization and timing
----------------------------------

The derivative is compared with revision B and with its own release 1.3
in the following table. Utilization is on the basis of section 11.2,
without and with the spares. The derivative's figures come from runs r24
and r42, and revision B's from run r42.

==================================  ====================  ====================  ====================
Figure                              Revision B, r42       Derivative, r24       Derivative, r42
==================================  ====================  ====================  ====================
cells after synthesis               51,324                67,675                67,861
cells after routing                 60,543                79,654                80,143
standard-cell area, final           954,253 um2           1,237,784 um2         1,240,812 um2
die area                            2,132,056 um2         2,719,513 um2         2,719,513 um2
utilization at the floorplan        54.9%, 56.3%          55.2%, 56.6%          55.4%, 56.9%
utilization placed                  56.7%, 58.1%          57.1%, 58.5%          57.2%, 58.7%
spare groups, share of placed       91, 2.42%             117, 2.39%            114, 2.70%
cells
setup and hold slack, sign-off      +0.457, +0.029 ns     +0.447, +0.057 ns     +0.485, +0.059 ns
port registers from the mean        0.194 ns              0.213 ns              0.214 ns
power, workload, typical            24.3 mW               26.9 mW               20.0 mW
static IR drop, worst rail          0.095%                0.108%                0.134%
ITERCYC, step                       69, 201 cycles        69, 201 cycles        69, 201 cycles
==================================  ====================  ====================  ====================

The placed utilization without spares stays within the floorplan check's
58%. The lane gates of section 15.11 take the workload's power from release
1.3's 26.9 mW to 20.0 mW.

15.11 Lane clock gates
----------------------

Each lane has a clock gate above its inner gates, ``u_icg_lane`` in the
lane's generate block, built by the derivative's own patch
(``eco/revb4l_lane_gate.patch``) after revision B's patches. The gate clocks
the lane's control, search, multiply-accumulate units, reciprocal, limiter
and registers, with every inner gate below it. The lane table, with its host
path, its search read path and both SRAM clock pins, stays on the
free-running clock, so a host table access lands while the lane is idle.

The enable ``lane_open`` is formed in the same cycle from the events that
start work in the lane and from the lane's busy state, as listed in the
following table. No term is a registered copy of an event, and the gate
adds no wake-up cycle, so the cycle counts of section 15.2 are unchanged.

============================  ================================================
Term                          Work that it starts in the lane
============================  ================================================
``step_start``                running, done, the counters and the first probe
                              are loaded, and masked currents are cleared
``step_end``                  the held currents are cleared after a pivot
                              failure (``clear_all``)
``beat_valid``                an open-circuit voltage and its seen flag are
                              written
``z_valid`` for the lane's    a Thevenin word and its seen flag are written
group
``busy``                      the lane runs, or stopped less than five
                              cycles ago
============================  ================================================

``busy`` is ``running_q`` of the lane's control or a three-bit counter
loaded with 5 while the lane runs and counted down after it stops. Five
cycles cover the longest tail, a pivot failure in the cycle after a
reciprocal starts, whose last stage loads five cycles later. The settings
need no term, since the lane takes them only in these cycles or while it is
busy. ``pivot_low_q`` is held low outside a pivot test, so that a change of
PIVMIN or of a MAC result cannot change it while the gate is closed; the
pivot-failure decision is unchanged. The patch adds 12 flops and 4 clock
gates.

While a lane gate is closed, every inner gate enable of that lane is 0 and
every register of the lane keeps its value at the next edge. This is checked
over every testbench run by ``make revb4l-check-lane-gate``: a checker bound
into the block runs a copy of each lane on the free-running clock with the
same inputs and compares every register at every edge, and holds every inner
enable to 0 while the lane's gate is closed. The lists of registers and
gates are written from the RTL at each run. The limits and limiter runs
clear the currents of an idle lane after a pivot failure 11 times. On the
workload the lane gates are open for 13.4% (lane 3) to 20.5% (lane 2) of
the cycles. In shift mode the lane gate is transparent like every other
gate.

15.12 Spare clock gates
-----------------------

The derivative's spare flops hang behind spare clock gates, since their
clock pins drew 1.48 mW of the workload's power and the tree to them
0.94 mW (run r26). Each group holds a gate, ``spare_gNN_clock_gate``
(``sg13g2_slgcp_1``), beside its flops, and a fourth tie cell,
``spare_gNN_tie_low3``, which ties the gate's GATE and SCE low, because the
group's three low ties hold 23 of their 24 inputs. The gate's output net
``spare_gNN_gated_clock`` clocks the group's two flops, and only the gate's
own clock pin toggles.

The gates stand in their groups when the clock tree is built, with their
enables taken off the ties, so the tree builder balances the spare flops
like those of any other gated branch. The enables are tied again after the
tree. A hook after the tree tries each gate whose flops lie more than
0.05 ns from the mean of their 8 nearest functional registers on the nets
of the free-running tree within 100 um, and keeps the net that brings them
nearest. A net takes one moved gate, and a net that already drives a spare
gate takes none, since each gate adds load that makes the others on it
later. Where a net brings the flops more than 0.05 ns early, the gate is
also tried behind a delay buffer (``spareNN_clock_delay``, ``sg13g2_buf_1``,
about 0.12 ns) beside it on that net, because the tree's levels lie 0.1 to
0.3 ns apart. Section 13.3 gives the rule of the own check and section 13.5
the fixes that the spares serve.

The following table gives the spare gates of the present layout (run r42),
of the layout before the delay buffers (run r39) and of their first layout
(run r30) beside the spare flops of release 1.3 (runs r25 and r26).

==================================  ============  ============  ============  ============
Figure                              r25           r30           r39           r42
==================================  ============  ============  ============  ============
groups, spare flops                 117, 234      115, 230      114, 228      114, 228
spare gates                         none          115           114           114
gates behind a delay buffer         none          none          none          12
power of the spare groups           2.42 mW       1.13 mW       not measured  not measured
of which the tree to them           0.94 mW       0.90 mW       not measured  not measured
spare flops within 0.15 ns of       not measured  228 of 230    225 of 228    228 of 228
their neighbours, slow corner                     (+0.156 ns)   (+0.188 ns)   (+0.122 ns)
same, fast corner                   not measured  230 of 230    228 of 228    228 of 228
hold slack fed from the nearest     not measured  +0.106 ns,    +0.116 ns,    +0.173 ns,
register, worst, slow and fast                    +0.014 ns     +0.014 ns     +0.035 ns
==================================  ============  ============  ============  ============

In run r39 the flops of groups 48 and 49 lay up to 0.188 ns after their
neighbours at the slow corner. Group 49's gate had joined the leaf that
drove the gates of groups 48 and 79, and all three came out about 0.07 ns
later once routed than the hook had estimated. With the rules above, every
gate lies within 0.053 ns of its neighbours at placement. A gate shared by
up to four groups drew 0.45 mW in run r28, but its branch of up to 180 um
took a buffer below it, and the tree builder then hung it up to 0.5 ns
early.
