=====================================
nlsolver: design review of the plan
=====================================

1. Scope
========

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a concrete case. A second review of the plan
added findings S1 to S5. The fix is now part of the specification, and the
last column names the bench run or flow run that covers it.

Revision B's step limiter changes the lane's update, so its specification
was reviewed in the same way against the requirements, the specification
and the interface description. Section 3 lists its findings F1 to F7, and
O1 to O5 on the revision A text that the cases ran through. The failing
cases of F1 to F4, F7 and O1 were run on the reference model, and the
figures in the table are its figures.

After release 1.0 the plan added spare cells to both revisions for
metal-only fixes, and a metal-only change of TOL's reset value as a
revision B1. That plan was reviewed against the released project. Section 5
lists its findings P1 to P4.

After release 1.1 the plan added a speed grade of revision B at 150 MHz.
That plan was reviewed against release 1.1, and section 6 lists its
findings S1 to S4. Release 1.1 itself was reviewed too, and section 7 lists
its findings L1 to L3.

2. Findings
===========

The findings, their severity, the fix and the covering test are listed in the
following table.

====  ==========================================  ============  ==========================================  ============================
Id    Failing case                                Severity      Fix                                         Covered by
====  ==========================================  ============  ==========================================  ============================
R1    After a core reset the active bank holds    wrong         A swap requested while no step runs takes   bench run powerup; bench
      power-up contents and a swap only acted at  function      effect at once. STATUS shows the active     run core_reset
      a step end, so the first step solved with                 bank and a pending swap. The host loads,
      garbage Z.                                                swaps, then enables.
R2    Under back-to-back steps the lane is idle   wrong         A table or settings access pending at the   bench run tablewrite
      for one cycle only, so a pending table      function      step end holds lin_ready low until it has
      write never lands and the register port                   landed, within 8 cycles.
      stalls.
R3    A one-element group has zero or random      wrong         Element mask EMASK. A masked element has    bench run masks
      data for its other elements, so a phantom   function      pivot 1.0, residual 0, current 0, and is
      pivot stops the group every step.                         left out of search and convergence. An
                                                                empty lane reports converged.
R4    Revision B's limiter clipped a falling      wrong         An upward clip lands on I_(k+1), a          revision B bench, limiter
      current to I_k, found segment k again, and  function      downward clip on I_k minus one LSB; no      run; model tests of the
      stuck there; at the table ends it pinned    (rev. B)      clip past the first or last segment; a      limiter
      currents.                                                 clipped iteration never counts as
                                                                converged.
R5    Search 23 + Jacobian 1 + reciprocals 41 +   margin on a   The first probe (entry 32) is issued        goal bench_max_iter_cycles;
      update 8 gives 73 cycles, leaving 7 for     locked goal   during the previous update, and p1 starts   FIGURE iter_cycles;
      the revision B clip.                                      when element 1's search ends. The clip      revision B bench, limiter
                                                                adds no cycle, so ITERCYC is 69 with a      run
                                                                margin of 11 cycles.
R6    51% and 55% cannot both hold on a cells     blocks a      Utilization is standard-cell area over      floorplan check in CI
      plus macros basis in one outline.           target        core area minus macro area, measured by
                                                                the project's own script.
R7    A clock gate driving a 24-bit register      blocks        The tree continues below every gate, at     sign-off checks clocks and
      has fanout 24 and about 0.45 ns clock       sign-off      most 8 leaf buffers a gate and 8 flops a    electrical
      slew against limits of 8 and 150 ps.                      leaf.
R8    The locked cell ceiling of 62,000 lets      none          Not changed. The ceiling guards against     cell counts in the README
      synthesis grow to 93,000 before the size                  runaway synthesis. The estimate is held
      check fails.                                              by the LANES choice and the own count.
S1    A clk_cfg reset while cfg_back waits for    wrong         cfg_back captures the access when it        bench run cfg_reset
      the idle window lets the old access         function      starts. If the request level falls before
      acknowledge the next request, so a write                  its acknowledge rises, it completes the
      is reported done but never performed.                     access unacknowledged and takes the next
                                                                rising level as a new access.
S2    Thevenin writes issued after a swap         wrong         While a swap is pending every Thevenin      bench run swap; case swap
      request, during a step, overwrite the       function      access waits, then reaches the new load
      bank that is about to become active.                      bank.
S3    Masking an element left its coupling        wrong         Every off-diagonal entry in a masked        bench run masks; model test
      terms in A, so the other elements were      function      element's row and column of A is 0.         of the mask case
      updated 3.6 times too far and diverged.
S4    After a pivot failure the next step         wrong         The last good currents are injected, but    bench run limits; model
      starts from the held current, finds the     function      the group's next step starts from zero      test of the pivot case
      same segment and fails again for every                    current.
      later step in that topology.
S5    A swap written together with ENABLE = 0     wrong         Every swap requested while a step runs      bench run swap
      during a step changed banks between the     function      waits for the step's end, whatever ENABLE
      Thevenin fetches of one step.                             says. Clearing ENABLE stops only the next
                                                                step.
====  ==========================================  ============  ==========================================  ============================

3. Step limiter of revision B
=============================

The findings on the step limiter, their severity, the fix and the covering
test are listed in the following table. Test names are those of the
reference model's tests. The revision B bench's limiter run
(``+test=limiter``) plays the five limiter cases against the RTL and
passes.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
F1    CLAMP 1.0 pu, Z11 1.0 pu, a unit line     high, wrong     An element counts as clipped only when    test_review_clip_cancelled_by_the_clamp;
      with a breakpoint 5 LSB above C,          flag, rev. B    clamp(u_e) differs from clamp(s_e). A     test_clamp_cancels_a_clip_beyond_it; case
      solution 10 LSB above C. Every later                      bound at or beyond the clamp never        limiter_clips; revision B bench, limiter run
      iteration steps from C by +8 LSB, and                     clips.
      the clamp cancels the clip to C + 5, yet
      it counted: ITERS 3, CLIPS 3 and
      lout_nconv on every step, where revision
      A converges in one iteration.
F2    I = {0, 0.5, 0.6} pu, R = {1, -1, 1} pu,  high, wrong     A lane whose last step ended on a pivot   test_review_limiter_off_after_pivot_failure;
      Z11 1.0 pu, v_oc 2.0 pu. From zero        result, rev. B  failure (its STATUS.PIVFAIL bit) runs     test_review_reset_clears_pivot_failure_state;
      current the limiter stops every step on                   its next step without the limiter, and a  test_review_pivot_failure_recurs_on_alternation;
      0.5 pu, the start of the segment whose                    core reset clears the state. The failing  case limiter_nconv; revision B bench, limiter run
      pivot fails, so 0x080000 is injected                      step itself still injects 0x080000. A
      with PIVFAIL on every step. Revision A                    solution that moves back across the
      solves 0x119998 in the first step.                        segment fails again, so with v_oc
                                                                alternating between 2.0 and 0.6 pu every
                                                                step at 2.0 pu fails. This is listed for
                                                                the customer's validation.
F3    Unit slopes on both sides of a            medium, wrong   The limiter acts on an element only when  test_review_step_within_tolerance_not_clipped;
      breakpoint, solution alternating 8 LSB    flag, rev. B    the magnitude of its step exceeds TOL,    cases limiter_clips and limiter_nconv; revision B
      above and below it, ITERLIM 1. Steps of                   the compare of the convergence test. A    bench, limiter run
      16 LSB were clipped, so every step was                    clipped iteration therefore never
      flagged and CLIPS read 1, where revision                  converges without a separate rule.
      A converges on every step.
F4    14-segment arrester, Z11 0.05 pu, surge   medium, open    Not changed, since clipping at the        test_review_arrester_figures; the customer's
      from zero current to v_oc 1.45 pu:        point           adjacent breakpoint is what the           validation
      revision A injects 1.0 then 2.8 pu,                       requirements ask for. Section 12.5 gives
      revision B 0.02, 0.20 and 1.50 pu                         the cost and the figures of the
      flagged, then 2.8 pu. The limiter delays                  reference model as a point for the
      large moves by ceil(segments / ITERLIM)                   customer's validation. Clipping only on
      steps.                                                    a reversed step was tried on a few cases
                                                                only and is not adopted.
F5    LIMITER cleared during a step that took   medium, wrong   The equivalence holds for a block whose   test_limiter_clear_reproduces_revision_a_cases;
      it set: CTRL reads 0 while the step       document        LIMITER has been clear since the last     test_limiter_is_taken_at_beat_zero; revision B
      still clips and ITERS shows CLIPS after                   core reset, at every functional port and  bench, limiter run
      it. In scan shift the longer chains                       register except ID. The CTRL read during
      change scan_out. The claim that LIMITER                   a step, CLIPS and scan shift are stated
      clear gives revision A was false for a                    as exceptions.
      testbench that reads the CTRL bit.
F6    The status section said a clip shows      low, wrong      Section 12.3 lists every result that a    revision B bench, limiter run
      only in the flag, NCONV and NCSTEPS,      document        step with the limiter can change:
      while F1 to F4 change ITERS, PIVFAIL and                  lout_data and held currents, the flags,
      lout_data as well.                                        ITERS, CLIPS and PIVFAIL.
F7    A current moves at most one segment an    low, wrong      The claim is limited to strictly rising   test_review_one_segment_needs_rising_table
      iteration is false for I = {0, 0x080000,  document        breakpoints and currents within the
      0x040000, 0x0C0000} (clip from segment 2                  clamp, and the three exceptions are
      to 0x03FFFF lands in segment 0), for a                    stated.
      duplicate breakpoint, and for CLAMP
      lowered below a held current.
O1    Two elements, R 0x000CCD, Z11 0x017333,   high, wrong     Not changed, because revision A is        test_review_coupled_group_alternates
      Z22 0x01BAE1, Z12 0x00C28F, v (0x14AC08,  flag, rev. A    frozen and revision B with LIMITER clear
      0x1476C9). The residual has 16 fraction                   must match it. Section 4.8 states the
      bits, so the currents alternate with                      effect and that a TOL of 64 LSB covers
      steps of 17 and 11 LSB and the group is                   the smallest eigenvalue of A down to
      never converged at the reset TOL of 16                    about 0.25 pu.
      LSB, with either LIMITER value.
O2    ITERS did not say whether an iteration    medium, open    It counts, as the revision A model and    test_pivot_failure_keeps_currents_and_clears_held;
      stopped by a pivot failure counts, so     in document     RTL do. Section 4.8 states it.            bench run limits
      the F2 case read 1 or 2.
O3    ITERCYC includes the first iteration's    medium, open    Section 10.4 states the wait and that an  bench run stalls; 255 not reached by any run
      wait for the link, so a slow sender       in document     iteration stopped by a pivot failure is
      takes it past 80, and the 8-bit field                     not counted. The register saturates at
      past 255 was not specified.                               255, as the RTL counts.
O4    The lane 3 fields of ITERS, iterations    low, open in    Both read 0, as the RTL pads the unbuilt  every bench run that reads ITERS; revision B
      and CLIPS, were not specified for a       document        slot.                                     bench, limiter run
      build of three lanes.
O5    The step of 201 cycles with the last      low, wrong      Section 3.1 shows the sum, 218 cycles     bench run workload (step length)
      iteration at 80 cycles gives 218 and 54   figure          with 54 to spare.
      cycles to spare, not 53.
====  ========================================  ==============  ========================================  ==================================================

4. Settled in the specification
===============================

The plan left some behaviour open. The specification settles it as follows.

- Iteration limit 0 runs no iteration and flags every group with an element
  as not converged (section 4.8).
- Tolerance 0 needs a step of exactly zero (section 4.8).
- Z_ii + R_k saturates to the 24-bit range (section 4.3).
- The register port's holding registers have no reset and change only while
  the other side's level is low (section 5.1).
- A core reset during a table write may leave that word undefined, and the
  write is not acknowledged (section 6.1).

5. ECO readiness of both revisions
==================================

The findings on the plan for spare cells and later metal-only fixes, their
severity, the fix and the covering test or run are listed in the following
table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
P1    make signoff at the Makefile's default    high            Synthesis and every layout stage run at   run r16: the base-layer check fails on a layout
      of 4 threads rebuilds a layout that                       8 threads, set in their scripts. Each     with one cell moved by one site; run r17: both
      differs from the one released at 8, and                   revision's released base layers are kept  rebuilt layouts match their digests; CI compares
      the frozen check still passes, because                    as a committed digest, and make signoff   revision A's rebuild with its digest
      both of its sides are the rebuild.                        compares every rebuild with it.
P2    A revision B1 with TOL's reset value      high            Revision B1 is dropped. No function       locked testbench of both revisions, unchanged;
      raised to 64 LSB converges where A and B                  changes. TOL's reset value stays          integration notes, sections 7 and 10
      alternate, and changes lout_data,                         0x000010, the integration notes keep the
      NCSTEPS and ITERS against the                             advice to write at least 64 LSB, and a
      specification, with ID unchanged.                         later change of function needs a request
                                                                and a new revision code in ID.
P3    Spare scan flops inserted before          medium          Spares are placed after stitching and     scan flush of both revisions in runs r16 and r17,
      stitching stop the stitcher, whose                        before the clock tree. The stitcher       which fails on a spare flop in a chain or with an
      clock trace ends at a tie, or join the                    skips them by name, and the scan flush    untied scan input; floorplan check of the spares
      chains with their scan inputs                             checks that every other scan flop is in
      overwritten.                                              one chain and no spare flop in any.
P4    A later ECO built through the ordinary    medium          The integration notes give the rule: its  not exercised, since no ECO has been made
      stage rules lays the design out afresh,                   own make rule from the routed database
      and its checks read stage files that it                   of its start, its own sign-off
      never writes.                                             configuration with [frozen] base_layers,
                                                                pins, pin_order and outline, and its own
                                                                checks on its final layout and netlist.
====  ========================================  ==============  ========================================  ==================================================

6. Speed grade at 150 MHz
=========================

The findings on the plan for the 150 MHz grade of revision B, their
severity, the fix and the covering test or run are listed in the following
table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
S1    A register inside the reciprocal's        high            Each RTL change's cycle cost is written   specification, section 14.1; the grade's sign-off
      multiplier loop makes each of its five                    against the 11 spare cycles before it is  bench with bench_max_iter_cycles <= 80 (69
      passes two cycles, so each reciprocal                     made. The passes stay one cycle each,     measured, run r20)
      grows by 4 to 5 cycles and ITERCYC                        and at most one register follows each
      reaches 81 to 84, above 80.                               reciprocal. No change was needed.
S2    The planned rule to fix in RTL every      medium          The grade first times revision B's        run r19: released layout +0.017 ns at 6.666 ns;
      path within 0.8 ns of the period cannot                   released layout at 6.666 ns, then lays    a fresh layout keeps every group positive after
      be met by the SRAM read paths, which                      revision B's RTL out at 6.666 ns and      placement, the tree and routing, so the RTL
      carry no logic, and drives needless                       sizes RTL changes from the paths that     stays revision B's
      pipelining, while revision B's released                   fail there.
      layout keeps about +0.02 ns.
S3    At 58 to 60% utilization at the           medium          Placed utilization stays within 58% in    floorplan target check of the grade (57.3%
      floorplan the grade would place at                        the same outline, timing is bought by     placed, run r20); global routes of runs r19 and
      about 60 to 62%, beyond the outline's                     restructuring and sizing, and a global    r20 with every edge inside its physical tracks
      own check of 58%, where revision B                        route without overflow is shown before
      already overflowed at the Thevenin                        any RTL change lands.
      banks' corners.
S4    Subtracting clock insertion from the      low             The pass-through output keeps 2.96 ns     sign-off's port checks of the grade and the own
      pass-through output's 2.96 ns, which                      from the mean clock arrival, and the      port-register skew check (run r20)
      sign-off already counts from the mean                     east-edge registers stay within the
      clock arrival, makes a passing port                       0.25 ns port-register window.
      look failing and invites clocking the
      east-edge registers early.
====  ========================================  ==============  ========================================  ==================================================

7. Release 1.1
==============

The findings on release 1.1, their severity, the fix and the covering run
are listed in the following table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
L1    Revision A's setup slack fell from        medium          Traced: spares left movable changed the   run r18 (control without spares +0.609 ns, spares
      +0.609 to +0.286 ns when the spares                       repairs after the tree and at routing,    held firm +0.558 ns); the grade holds its spares
      came in, and the cause was not traced.                    not the path's place. Revisions A and B   firm (run r20)
                                                                stay as released, and the grade holds
                                                                its spares firm once placed.
L2    The final layout pictures show one        low             The final pictures map routing density    ``runs/final.png``, ``runs/final_revb.png``,
      colour, so macros, grid, routing                          by layer with the grid, the named SRAMs   ``runs/final_revb150.png``
      density and the worst paths cannot be                     and the worst setup path, one per level.
      seen.
L3    The own floorplan and skew checks ran     low             The floorplan, spare and scan netlist     ``tools/README.rst``, section 2
      in OpenROAD and the bench in Verilator,                   checks run in the layout tool and the
      where the project's own tools serve.                      bench in the simulator. The skew check
                                                                stays in OpenROAD, because the layout
                                                                tool's extraction leaves out via
                                                                resistance.
====  ========================================  ==============  ========================================  ==================================================


8. Four-lane derivative
=======================

The findings on the plan for the four-lane derivative of revision B and on
release 1.2, their severity, the fix and the covering test or run are listed
in the following table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
D1    The released floorplan sizes the core     high            Revision A's RTL at four lanes is         run r22 (core 2300.64 x 1149.12 um, die
      from the netlist it loads, which is                       synthesized and sized by revision A's     2,719,513 um2, 51.1% and 55.2%); the
      revision B's in the derivative: 51% on                    floorplan once, as a recorded run, and    derivative's floorplan target check and
      its cells gives a die of 2.88 mm2 and                     the core and die are fixed numbers in     die_area_um2 in its sign-off (run r24)
      no room for the drop. On the base                         the derivative's floorplan. The rule's
      netlist the die rounds to within one                      own rounding gave 1,201 um2 over the
      site column of the goal.                                  goal with the current RTL, so the core
                                                                is three site columns narrower.
D2    Half density past the macro ends          medium          Every end band, the east pair's           run r23 (6 edges one track over the adjusted
      overflowed revision B's global route at                   included, takes cells at 35% at most.     capacity, none short of tracks, and its
      the Thevenin banks' corners, and the                      Row pieces that lie inside an end band    congestion map); run r24 (2 such edges)
      derivative adds a second back-to-back                     are removed, since the legalizer keeps
      pair at the east end.                                     every cell out of them.
D3    Revision B's port step trigger of         medium          The derivative's port step moves a gate   sign-off's port-register skew and the own skew
      0.12 ns let the grade's link-in                           up the tree from 0.05 ns late             check on the routed layout (runs r23 and r24)
      registers reach 0.28 ns after the mean                    (``eco/revb4l_port_clock.tcl``).
      once routed, and the derivative's
      link-in group grows by a fourth slot.
G1    CI ran the early sign-off on revisions    medium          CI places the grade and the derivative    ``make ci`` (README, section on CI)
      A and B only, where the requirements                      as well and runs the early sign-off on
      ask for it on every level.                                each placed DEF.
G2    The flow's slack differs from             low             Each closure record of the derivative     runs r23 and r24
      sign-off's by up to 0.15 ns, so a                         gives both figures, and a layout that
      layout that looks closed in the flow                      looks closed is judged by sign-off's
      may not be.                                               timing checks.
====  ========================================  ==============  ========================================  ==================================================

9. Power recovery of the four-lane derivative
=============================================

The findings on the plan to cut the derivative's workload power, their
severity, the fix and the covering test or run are listed in the following
table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
E1    The stated levers do not reach 15%: a     high            The goal is 10%, 24.2 mW. The levers      run r26 (breakdown by unit and kind before any
      closed gate per spare group saves about                   were chosen from a measured breakdown,    change, with the expected savings); power_mw in
      1.0 mW, the operands are gated already,                   with the spare lever counted as flop      the derivative's sign-off (runs r27, r28, r30
      the pass-through is fixed, and two                        pins less gate pins and the workload's    and r31)
      thirds of the workload's cycles load                      phase split stated.
      the tables with the lanes idle.
E2    A lane gate enabled from a registered     high            The enable is formed in the same cycle    every run of the locked testbench at four lanes,
      event misses step_start, so the lane                      from step start, step end, the link-in    with iteration and step figures of 69 and 201
      keeps done from the last step and the                     beats, the lane's Thevenin words and      cycles (runs r27 to r31)
      first step after a reset hangs.                           its busy state with a drain of five
                                                                cycles.
E3    A lane gate closed in the idle window     high            The lane table, with its host path and    the locked testbench's table-write and workload
      drops a host table write, so cfg_back                     both SRAM clock pins, stays on the        runs at four lanes
      waits, host_hold keeps lin_ready low                      free-running clock.
      and the workload hangs.
E4    Spare gates held closed by a tie are      medium          No exception. The spare gates are         ``make revb4l-check-spare-gates`` on the routed
      constants for timing, so no report                        balanced in the tree with their enables   layout at the slow and fast corners, seen to fail
      shows whether their flops are balanced,                   open and then tied; an own check opens    on runs r27 and r28 (run r30)
      and an opened gate leaves its flops a                     them by case analysis and holds every
      gate delay behind their leaf.                             spare flop to the tree's skew target of
                                                                its neighbours, with hold margin.
E5    The property that a gated register is     medium          While a lane gate is closed, every        ``make revb4l-check-lane-gate``: a copy of each
      not read fails on a correct design and                    inner gate enable of the lane is 0 and    lane on the free clock, bound into every
      misses a lost write, such as the clear                    every register's next value equals its    testbench run; the limits and limiter runs clear
      after a pivot failure reaching an idle                    present value, in a bound checker over    the currents of an idle lane 11 times; it failed
      lane.                                                     every testbench run.                      with step_end dropped and with a drain of 4
====  ========================================  ==============  ========================================  ==================================================

The same reading made three corrections. Lanes never idle between
iterations, so the lane gate closes only in the load phase, between steps
and after a lane is done. The iteration and step figures are held equal to
release 1.3's rather than to a budget. A group's three ties serve 24 inputs,
so each spare gate has a fourth tie cell.

10. Metal-only fix of the four-lane derivative
==============================================

The findings on the plan to close the derivative's port-register window
and spare-gate balance in metal only, their severity, the fix and the
covering test or run are listed in the following table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
M1    The router's incremental mode also        high            Every untouched net is held as special    sign-off's frozen check: nets_rerouted equals the
      moves neighbouring nets and clock                         wiring in a scratch session from the      10 touched nets, no cell added, removed, moved or
      trunks, and marks of fixed wiring do                      DEF, the touched nets alone are routed,   resized; the per-layer comparison of the fix
      not stop it: a trial ECO lost 24 ps of                    and their wiring is spliced into the      (run r35); every other net byte for byte equal
      hold, four times group 04's gap.                          start's DEF; each set of moves is         in the spliced DEF (``flow/eco_splice.py``)
                                                                judged on the re-extracted layout.
M2    The start is checked on its cells         medium          A per-layer digest of release 1.4's       ``make revb4l-check-layers`` on the start (34
      only, so a rebuild that routed one net                    GDS, from the rebuild of run r31 at       layers equal) and on the fix (9 metal and via
      differently passes and the record                         commit 38208a0, is committed with its     layers changed, as allowed); seen to fail on a
      misnames the masks that the fix cuts.                     generator; the start must equal it in     copy with one Metal3 wire moved (run r32)
                                                                every layer.
M3    A spare buffer as a clock driver is no    medium          No spare cell joins the tree. The move    the floorplan target check on the fix's final
      faster than the leaf it bypasses,                         script refuses a spare cell's pin other   layout; seen to fail on a copy with a spare
      breaks the spare rules, and takes the                     than a spare gate's clock, and the        buffer in the tree and on one with a register
      only cell a hold or long-net fix has.                     floorplan check holds every spare's       below a spare gate's clock buffer (run r34)
                                                                inputs on ties.
M4    The start must equal release 1.4, so      medium          The start keeps its build, sign-off,      ``make signoff`` from a clean checkout passed at
      its skew and spare-gate checks fail in                    base-layer check and layer comparison;    all five levels (run r37)
      every run and no make signoff can                         its skew and spare-gate checks and
      pass at every level.                                      their pending rows move to the fix.
====  ========================================  ==============  ========================================  ==================================================

The same reading made three corrections. Release 1.4's port step judged
lateness by its own trigger of 0.05 ns on placement estimates and walked up
through buffers only, where the derivative's gated branches hold
inverters (run r33). Sign-off's 0.277 ns is the largest offset over both
modes and three corners, midway between early and late arrival, while the
own check takes late arrivals in the functional mode, so the target names
both. The 208 link-in registers are 101 link_rx registers behind two gates
enabled by lin_ready, 103 link_tx registers behind two gates enabled by
lout_valid or start, and 4 ungated ones.

11. Step boundary
=================

The step boundary was reviewed again after three defects at the ports were
mended: a step in which no lane iterates now outlasts its Thevenin fetch,
``lin_ready`` stays high once beat 0 is taken, and LIMITER is taken with
ITERLIM. The review read the requirements, the specification and the
interface description only. Its findings, their severity, the fix and the
covering test or run are listed in the following table.

====  ========================================  ==============  ========================================  ==================================================
Id    Failing case                              Severity        Fix                                       Covered by
====  ========================================  ==============  ========================================  ==================================================
B1    ITERLIM 0 with beat 1 at edge 40 and      high            The output beats also wait for beat 2     the testbench holds beat 2 of every case step
      beat 2 at edge 50: the fetch is back                      (specification, section 3.1, step 5),     without iterations back 40 cycles; it fails on a
      at 12, so the text let the output                         as the sequencer already did.             copy of the RTL with the beat 2 flag held at 1
      beats leave before beat 2 arrives.                                                                  (run r38)
B2    A clk_cfg reset while an access waits     medium          A new access after a clk_cfg reset        not aimed at by a test; the bench's clk_cfg
      for the step end: a new request waits                     waits for the captured one to complete    reset test cuts accesses at their acknowledge
      for it, past the 12 cycles that the                       (specification 6.2, interface section
      interface promised.                                       4).
B3    A second swap request landing at the      medium          Rows for a request landing at the edge    the bench's swap test (``swap``); the edge after
      edge at which a pending swap takes                        that accepts output beat 2 (absorbed)     output beat 2 is not aimed at by a test
      effect: both "at once" and                                and at the edge after it (a second swap
      "absorbed" applied.                                       at once).
B4    The four-lane fetch: section 15.2 had     low             Section 15.2 gives reads in cycles 1 to   the derivative's bench figures (69 and 201
      the last word back in cycle 12, and                       12 and the last word back in cycle 15.    cycles) and ``fetch_overrun`` at four lanes
      section 3.1 in cycle 15.                                                                            (run r38)
B5    A status read in the cycle of its         low             A row: the read returns the whole value   not aimed at by a test
      update had no outcome, while the                          from before or after the update, and
      interface says no other order is free.                    the order is free.
B6    Thevenin words of group 3 at three        low             Section 15.1 says both lane counts        not aimed at by a test
      lanes: no sentence said that they are                     store and read them back.
      stored.
B7    A clk_core reset during a table write:    low             The core performs the cut write again     the bench's core reset test holds a TOL write over
      one sentence had the host write again,                    and then acknowledges it.                 the reset; a cut table write is not aimed at
      another the core.
====  ========================================  ==============  ========================================  ==================================================

Every fix changed the documents only, since the block already behaved as
the corrected sentences say.
