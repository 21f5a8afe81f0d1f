=====================================
nlsolver: design review of the plan
=====================================

1. Scope
========

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a concrete case. A second review of the plan
added findings S1 to S5. The fix is now part of the specification, and the
last column names the bench run or flow run that covers it.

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
R4    Revision B's limiter clipped a falling      wrong         An upward clip lands on I_(k+1), a          revision B runs (not built
      current to I_k, found segment k again, and  function      downward clip on I_k minus one LSB; no      yet)
      stuck there; at the table ends it pinned    (rev. B)      clip past the first or last segment; a
      currents.                                                 clipped iteration never counts as
                                                                converged.
R5    Search 23 + Jacobian 1 + reciprocals 41 +   margin on a   The first probe (entry 32) is issued        goal bench_max_iter_cycles;
      update 8 gives 73 cycles, leaving 7 for     locked goal   during the previous update, and p1 starts   FIGURE iter_cycles
      the revision B clip.                                      when element 1's search ends.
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

3. Settled in the specification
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
