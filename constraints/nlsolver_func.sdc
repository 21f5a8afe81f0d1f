# =============================================================================
# nlsolver_func.sdc : functional mode constraints
# =============================================================================

# Clocks stay ideal until the flow sets clock_tree_built behind the tree
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 7.35 [get_ports clk_core]
create_clock -name clk_cfg  -period 20.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the reset bypass and the scan muxes on their functional inputs
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Environment
# =============================================================================

# The outside driver belongs to the chip, so the block's timing views leave it out
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core interfaces
# =============================================================================

set core_clock [at_mean_arrival clk_core]

# Link in and link out
set link_inputs  [get_ports {lin_valid lin_first lin_topo[*] lin_data[*] lout_ready}]
set link_outputs [get_ports {lin_ready lout_valid lout_first lout_nconv[*] lout_data[*]}]
set_input_delay  {*}$core_clock -max 2.8 $link_inputs
set_input_delay  {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 2.8 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# Pass-through
set_input_delay  {*}$core_clock -max 3.1 [get_ports {pt_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports {pt_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {pt_out[*]}]

# Test ports of the core chains
set core_test_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 2.94 $core_test_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_test_inputs
set_output_delay {*}$core_clock -max 2.94 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0  $core_test_outputs

# =============================================================================
# clk_cfg interfaces
# =============================================================================

set cfg_clock [at_mean_arrival clk_cfg]

# Register port
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_clock -max 9.0 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 9.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# Test ports of the clk_cfg chain
set_input_delay  {*}$cfg_clock -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# =============================================================================
# Asynchronous resets
# =============================================================================

# rst_core_n is asserted asynchronously and released through its own synchronizer, so only its wire to the synchronizer is bounded
set_max_delay -ignore_clock_latency 7.35 -from [get_ports rst_core_n]
# The synchronizer takes the release, so no hold check applies at its first stage
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n is asserted asynchronously and released through its own synchronizer, so only its wire to the synchronizer is bounded
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_cfg_n]
# The synchronizer takes the release, so no hold check applies at its first stage
set_false_path -hold -from [get_ports rst_cfg_n]

# =============================================================================
# clk_core and clk_cfg crossings
# =============================================================================

# Request and acknowledge levels enter two-flop synchronizers and the holding registers are sampled only while stable, so each crossing is bounded by the faster period
set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same crossings in the other direction, bounded alike
set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The receiving synchronizer or the handshake settles every crossing, so no hold check applies across the clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same reason in the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
