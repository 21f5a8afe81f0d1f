# =============================================================================
# nlsolver_shift.sdc : scan shift mode constraints
# =============================================================================

# Clocks stay ideal until the flow sets clock_tree_built behind the tree
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_cfg  -period 50.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan test lets the tester drive both resets around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Scan shift makes every flop take its scan input and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Environment
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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

set core_inputs [get_ports {lin_valid lin_first lin_topo[*] lin_data[*] lout_ready pt_in[*] rst_core_n test_mode scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {lin_ready lout_valid lout_first lout_nconv[*] lout_data[*] pt_out[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 20.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# =============================================================================
# clk_cfg interfaces
# =============================================================================

set cfg_clock [at_mean_arrival clk_cfg]

set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay  {*}$cfg_clock -max 20.0 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_clock -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0  $cfg_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

# The tester holds both resets steady through a shift and they reach the other clock's reset status synchronizer, so their paths are bounded by the shift period and not by the crossing bound below
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {rst_core_n rst_cfg_n}]

# =============================================================================
# clk_core and clk_cfg crossings
# =============================================================================

# No chain crosses between the clocks, and the handshake levels and holding registers keep the bound they have in functional mode
set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same crossings in the other direction, bounded alike
set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The receiving synchronizer or the handshake settles every crossing, so no hold check applies across the clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same reason in the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
