# =============================================================================
# route_trial.tcl : global route of a placed database, for judging it
# =============================================================================

# A floorplan or placement is judged here before the route stage, with the
# route stage's layer adjustments. The routes are not kept.
set start_db $::env(TRIAL_DB)
source flow/setup.tcl

set reports $flow_dir/reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_trial_wns.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/route_trial_paths.rpt
