# ============================================================================
# revb150_constraints.patch : clk_core at 6.666 ns for the speed grade
# ============================================================================

diff -ruN a/constraints/nlsolver_func.sdc b/constraints/nlsolver_func.sdc
--- a/constraints/nlsolver_func.sdc
+++ b/constraints/nlsolver_func.sdc
@@ -11,7 +11,7 @@
 # Clocks
 # =============================================================================
 
-create_clock -name clk_core -period 7.35 [get_ports clk_core]
+create_clock -name clk_core -period 6.666 [get_ports clk_core]
 create_clock -name clk_cfg  -period 20.0 [get_ports clk_cfg]
 
 set_clock_uncertainty -setup 0.21 [all_clocks]
@@ -67,9 +67,9 @@
 # Test ports of the core chains
 set core_test_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
 set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
-set_input_delay  {*}$core_clock -max 2.94 $core_test_inputs
+set_input_delay  {*}$core_clock -max 2.67 $core_test_inputs
 set_input_delay  {*}$core_clock -min 0.0  $core_test_inputs
-set_output_delay {*}$core_clock -max 2.94 $core_test_outputs
+set_output_delay {*}$core_clock -max 2.67 $core_test_outputs
 set_output_delay {*}$core_clock -min 0.0  $core_test_outputs
 
 # =============================================================================
@@ -97,7 +97,7 @@
 # =============================================================================
 
 # rst_core_n is asserted asynchronously and released through its own synchronizer, so only its wire to the synchronizer is bounded
-set_max_delay -ignore_clock_latency 7.35 -from [get_ports rst_core_n]
+set_max_delay -ignore_clock_latency 6.666 -from [get_ports rst_core_n]
 # The synchronizer takes the release, so no hold check applies at its first stage
 set_false_path -hold -from [get_ports rst_core_n]
 
@@ -111,9 +111,9 @@
 # =============================================================================
 
 # Request and acknowledge levels enter two-flop synchronizers and the holding registers are sampled only while stable, so each crossing is bounded by the faster period
-set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
+set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
 # Same crossings in the other direction, bounded alike
-set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
+set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
 # The receiving synchronizer or the handshake settles every crossing, so no hold check applies across the clocks
 set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
 # Same reason in the other direction
diff -ruN a/constraints/nlsolver_shift.sdc b/constraints/nlsolver_shift.sdc
--- a/constraints/nlsolver_shift.sdc
+++ b/constraints/nlsolver_shift.sdc
@@ -81,9 +81,9 @@
 # =============================================================================
 
 # No chain crosses between the clocks, and the handshake levels and holding registers keep the bound they have in functional mode
-set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
+set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
 # Same crossings in the other direction, bounded alike
-set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
+set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
 # The receiving synchronizer or the handshake settles every crossing, so no hold check applies across the clocks
 set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
 # Same reason in the other direction
