====================================================
r08: scan flush, reset unknowns and the skew report
====================================================

The project's own checks were run on the routed layout of run B (r07) and
on the RTL of commit 30ba16b, and each was seen to fail once on a broken
input.

The results are listed in the following table.

==================  ===========================================  ==================================
Check               Result on the design                         Broken input and what it printed
==================  ===========================================  ==================================
``check-scan``      8 chains, 900, 900, 899 x 5 and 90 flops,    chain 3 made to skip one flop:
                    every length equal to the chain report, no   ``SCAN FAIL: 1 of 8 chains``,
                    mismatch in load and unload                  898 against 899, 459 mismatches
``check-xprop``     148 and 72 samples after each reset alone,   reset of ``lout_valid`` removed
                    none unknown or wrong                        from link_tx: ``XPROP FAIL``,
                                                                 ``lout_valid x``
``report-skew``     clk_core insertion 1266 to 1537 ps at slow,  fails only when a group has no
                    skew 271 ps; largest port-group spread       registers or the layout is
                    69 ps                                        missing
==================  ===========================================  ==================================

The scan flush shifts a marker and a 0011 pattern through every chain in
the four-state simulator with the kit's cell models. The flops get 0.5 ns of
clock-to-output from an SDF, because zero-delay runs can lose bits behind a
clock tree.

A gate-level run of the reset simulation on the synthesized netlist showed
``lin_ready`` unknown after a core reset when the ``clk_cfg`` domain had
never been reset, because its request level powers up unknown. The RTL run
cannot show this. The specification and the integration notes now require
both resets at power-up; a reset of one domain alone is supported after
that.
