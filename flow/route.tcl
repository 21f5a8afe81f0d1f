# =============================================================================
# route.tcl : global route, antenna repair and detailed route
# =============================================================================

set start_db $::env(FLOW_DIR)/cts.odb
set both_modes 1
set ::clock_tree_built 1
source flow/setup.tcl

set block   [ord::get_db_block]
set reports $flow_dir/reports

# =============================================================================
# Global route
# =============================================================================

# Metal5 carries the grid's stripes, the pass-through bus and the lane buses,
# so it keeps most of its capacity, as Metal4 does. Metal2 and Metal3 keep a
# share for pin access; larger shares overflowed at the SRAM pin edges.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $reports/congestion.rpt -verbose

# =============================================================================
# Timing on global routes
# =============================================================================

# Repairs are routed again incrementally. A level's own settings may
# change the hold and capacitance margins.
set hold_margin 0.03
set cap_margin  15
if {[info exists ::env(ROUTE_SETTINGS)] && $::env(ROUTE_SETTINGS) ne ""} {
  source $::env(ROUTE_SETTINGS)
}

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# =============================================================================
# Antennas and detailed route
# =============================================================================

repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# =============================================================================
# Reports and databases
# =============================================================================

write_db  $flow_dir/routed.odb
write_def $flow_dir/routed.def

extract_parasitics -for_timing
set summary [open $reports/route_summary.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "%-11s setup WNS %8.3f ns TNS %9.3f ns   hold WNS %8.3f ns TNS %9.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts $summary "antenna violations $antennas"
close $summary
