==========================================
nlsolver: ports and registers
==========================================

1. Ports
========

Every port is registered at the block boundary. No combinational path runs
from an input to an output, and between an input and its first register
there is at most a buffer and a 2:1 multiplexer that the input selects.

The ports are listed in the following table.

=================  ===  =====  ==========  ====  ========================================
Port               Dir  Width  Clock       Edge  Function
=================  ===  =====  ==========  ====  ========================================
clk_core           in   1                  N     core clock, 136 MHz
clk_cfg            in   1                  N     register port clock, 50 MHz
rst_core_n         in   1      async       N     clk_core domain reset, active low
rst_cfg_n          in   1      async       N     clk_cfg domain reset, active low
lin_valid          in   1      clk_core    W     link-in beat valid
lin_first          in   1      clk_core    W     beat 0 of a frame
lin_topo           in   4      clk_core    W     topology index, with beat 0
lin_data           in   96     clk_core    W     four 24-bit values
lin_ready          out  1      clk_core    W     link-in ready
lout_valid         out  1      clk_core    W     link-out beat valid
lout_first         out  1      clk_core    W     beat 0 of a frame
lout_nconv         out  4      clk_core    W     group not converged, with beat 0
lout_data          out  96     clk_core    W     four 24-bit currents
lout_ready         in   1      clk_core    W     link-out ready
pt_in              in   192    clk_core    W     pass-through input
pt_out             out  192    clk_core    E     pass-through output, two cycles later
cfg_req            in   1      clk_cfg     N     access request
cfg_we             in   1      clk_cfg     N     1 = write
cfg_addr           in   16     clk_cfg     N     byte address, bits [1:0] ignored
cfg_wdata          in   32     clk_cfg     N     write data
cfg_ack            out  1      clk_cfg     N     access done
cfg_rdata          out  32     clk_cfg     N     read data, valid with cfg_ack
test_mode          in   1      static      N     1 in scan test
scan_en            in   1      clk_core    N     scan shift enable
scan_in            in   8      both        N     scan chain inputs (chain 7 on clk_cfg)
scan_out           out  8      both        N     scan chain outputs
=================  ===  =====  ==========  ====  ========================================

2. Link in
==========

A beat is transferred at a rising edge of ``clk_core`` at which ``lin_valid``
and ``lin_ready`` are both high. The sender holds ``lin_valid`` and the beat
stable until it is transferred.

Beat b of a frame carries element b+1 of every group: group g in
``lin_data[24g+23:24g]``, Q3.20. ``lin_first`` is high on beat 0 only, and
``lin_topo`` is read on beat 0 only. With LANES = 3, group 3 is ignored.
The four-lane derivative reads it as lane 3's group.

``lin_ready`` is high only in the cycles that section 3.2 of the
specification allows. It falls at the edge that accepts beat 2 of a frame,
so exactly three beats are accepted per step. Framing errors are handled as
in section 3.3 of the specification.

3. Link out
===========

A beat is transferred at a rising edge at which ``lout_valid`` and
``lout_ready`` are both high. Once ``lout_valid`` is high, it and the beat
stay unchanged until the beat is transferred. ``lout_valid`` never waits for
``lout_ready``.

Beat b carries the current of element b+1 of every group, group g in
``lout_data[24g+23:24g]``, Q3.20. Masked elements and a lane slot that is not
built carry 0. Beat 0 has ``lout_first`` high and ``lout_nconv[g]`` set for
every group that did not converge or had a pivot failure. On beats 1 and 2
``lout_first`` and ``lout_nconv`` are 0. The three beats follow one another
in order, back to back while ``lout_ready`` is high.

4. Register port
================

Section 5 of the specification gives the handshake, and the following
timing applies on the port.

- ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are sampled at the
  rising edge of ``clk_cfg``. They must stay stable from the raising of
  ``cfg_req`` until ``cfg_ack`` is seen high.
- ``cfg_ack`` and ``cfg_rdata`` change only at rising edges of ``clk_cfg``.
- After ``cfg_req`` falls, ``cfg_ack`` falls within 8 ``clk_cfg`` cycles.
- An access to a register that waits on nothing is acknowledged within
  12 ``clk_cfg`` cycles of ``cfg_req`` rising. An access that waits (section
  5.2 of the specification) is acknowledged within 12 ``clk_cfg`` cycles of
  landing. After a ``clk_cfg`` reset, a new access also waits for an access
  that the core side had captured before the reset to complete (section 6.2
  of the specification).
- Writes to read-only registers and to unused addresses are acknowledged and
  ignored. Reads of unused addresses return 0.

5. Register map
===============

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes. Registers above 0x0004 belong to the ``clk_core`` domain and
are reset by ``rst_core_n``.

5.1 Control and status
----------------------

The control and status registers are listed in the following table.

=======  ==========  ====  ==========  =============================================
Address  Name        Type  Reset       Fields
=======  ==========  ====  ==========  =============================================
0x0000   ID          RO    see fields  [31:16] 0x4E4C, [15:8] revision (0x0A for
                                       revision A, 0x0B for revision B),
                                       [7:0] LANES (3, or 4 in the four-lane
                                       derivative)
0x0004   RSTAT       RO    0           [0] CORE_RESET: 1 while the clk_core domain
                                       is in reset, as seen through a synchronizer
0x0010   CTRL        RW    0x00000030  [0] ENABLE, [1] SWAP (write 1 requests a
                                       swap, reads 0), [5:4] ITERLIM, [8] LIMITER,
                                       1 enables the step limiter (revision B,
                                       reads 0 and ignores writes in revision A)
0x0014   TOL         RW    0x000010    [23:0] tolerance, Q3.20, unsigned
0x0018   CLAMP       RW    0x7FFFFF    [22:0] current clamp C, Q3.20
0x001C   PIVMIN      RW    0x000040    [23:0] pivot minimum, Q7.16, unsigned
0x0020   STATUS      RO    0           [0] ACTIVE_BANK, [1] SWAP_PENDING, [2] BUSY
                                       (step running), [7:4] NCONV of the last
                                       step, [11:8] PIVFAIL of the last step
0x0024   STEPS       RO    0           [31:0] completed steps, wraps
0x0028   NCSTEPS     RO    0           [31:0] steps with any NCONV bit, wraps
0x002C   FRAMERR     RO    0           [15:0] framing errors, saturates
0x0030   ITERCYC     RO    0           [7:0] longest iteration of any lane in the
                                       last step, in clk_core cycles, saturates
                                       at 255
0x0034   ITERS       RO    0           [4l+3:4l] iterations run by lane l in the
                                       last step, [4l+19:4l+16] CLIPS, clipped
                                       iterations of lane l in the last step
                                       (revision B, 0 in revision A); both
                                       fields of lane 3 read 0 when LANES = 3
0x0038   EMASK       RW    0           [3l+2:3l] elements present in lane l,
                                       bit 0 = element 1
0x0040   SEGCNT0     RW    0x00404040  [6:0] n_1, [14:8] n_2, [22:16] n_3 of lane 0
0x0044   SEGCNT1     RW    0x00404040  lane 1
0x0048   SEGCNT2     RW    0x00404040  lane 2
0x004C   SEGCNT3     RW    0x00404040  lane 3 (reads 0 when LANES = 3)
=======  ==========  ====  ==========  =============================================

ITERLIM and LIMITER are taken by the solver at beat 0 of each step. TOL,
CLAMP, PIVMIN, EMASK and SEGCNTn are settings: a write to them waits until no
step is running. Section 4.8 of the specification says which iterations
ITERS counts, and section 10.4 how ITERCYC counts them.

Section 12 of the specification defines the limiter and CLIPS, and the
condition under which revision B behaves exactly as revision A.

5.2 Tables
----------

Each table entry is reached through 32-bit registers. A 24-bit half is
written from ``cfg_wdata[23:0]`` and read back in ``cfg_rdata[23:0]``, sign
extended into bits [31:24].

The table windows are listed in the following table, with e the element
field and k the segment.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Address
     - Contents
     - Access
   * - 0x2000 + 8a + 4h
     - Thevenin load bank, word a, half h (0 = bits [23:0])
     - RW, waits while a swap is pending
   * - 0x2800 + 8a + 4h
     - Thevenin active bank
     - RO, waits for no step
   * - 0x4000 + 0x1000 l + 8 {e,k} + 4h
     - lane l segment table, h = 0 I_k, h = 1 R_k
     - RW, waits for no step
   * - 0x4800 + 0x1000 l + 4 {e,k}
     - lane l voltage table, V_k, 32 bits
     - RW, waits for no step

With LANES = 3, SEGCNT3, the EMASK bits of lane 3 and the lane 3 windows
act as unused addresses. Accesses to them are acknowledged without waiting
for a step to end, writes are ignored and reads return 0.

6. Where requests meet
======================

The outcome of every pair of requests that can meet on one address or
resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Requests
     - Outcome
   * - host write or read of a segment or voltage table, solver search
     - the host access waits for the end of the step; no search sees a partly written table
   * - host write of the load bank, Thevenin fetch
     - no conflict: the fetch reads the active bank only
   * - host read of the active bank, Thevenin fetch
     - the host read waits for the end of the step
   * - swap request, Thevenin fetch
     - the swap waits for the end of the step; the fetch reads the bank active at beat 0
   * - swap request while no step runs, whatever ENABLE holds
     - the swap takes effect at once
   * - swap request during a step with ENABLE written 0 in the same write
     - the swap still waits for the end of the step, and no new step starts
   * - host Thevenin access while a swap is pending
     - the access waits until the swap has taken effect, then reaches the new bank
   * - second swap request while one is pending
     - absorbed: one swap
   * - swap request landing at the edge that accepts output beat 2, with a swap pending
     - absorbed: the pending swap takes effect at the next edge, and no step runs from that edge on
   * - swap request landing at the edge after the one that accepts output beat 2
     - no step runs, so it takes effect at once, at the next edge
   * - table, Thevenin-read or settings access pending when the last output beat is accepted
     - lin_ready stays low until the access has landed, at most 8 cycles
   * - table or settings access becoming pending in the cycle in which beat 0 is accepted
     - the beat is accepted and starts the step; the access waits for its end
   * - CTRL write that lands at the edge that accepts beat 0
     - the step uses the ITERLIM and LIMITER held before that edge; a swap in that write takes effect first, and the step fetches from the new active bank
   * - element mask (EMASK) write during a step
     - waits for the end of the step, as every setting does
   * - CTRL write of ITERLIM during a step
     - used from the next step's beat 0
   * - CTRL write of LIMITER during a step (revision B)
     - CTRL reads the new value at once. The running step keeps the value taken at its beat 0, and the next step's beat 0 takes the new one
   * - clk_cfg reset while cfg_back performs an access
     - the access completes without an acknowledge; the next request is new, and a cfg_req still high when rst_cfg_n rises is one
   * - clk_core reset during a host access
     - not acknowledged until after the reset; the core performs it then, and a cut write of the Thevenin load bank goes to the load bank after the reset (bank 1)
   * - host read of STATUS, STEPS, NCSTEPS, ITERS, ITERCYC or FRAMERR in the cycle in which the block updates it
     - the read returns the whole value from before or after the update; the order is free

The order of host accesses is the order of the handshake, one at a time.
The order between a host access and a step follows the rules above. No other
order is free.
