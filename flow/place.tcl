# =============================================================================
# place.tcl : timing-driven global placement and its reports
# =============================================================================

set start_db $::env(FLOW_DIR)/floorplan.odb
source flow/setup.tcl

set block   [ord::get_db_block]
set reports $flow_dir/reports

# Constraint gaps
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $reports/place_setup.rpt
if {[file size $reports/place_setup.rpt] > 0} {
  error "constraints leave gaps, see $reports/place_setup.rpt"
}

# Placement
# A target density of 0.60 leaves room for the tree and repair buffers
# everywhere, and the channels around the Thevenin banks route without
# overflow
global_placement -timing_driven -density 0.60

# Timing at the slow corner, wires estimated from the placement
estimate_parasitics -placement

report_worst_slack -max -digits 3                                  > $reports/place_wns.rpt
report_tns -digits 3                                               > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3                      > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end    > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area                                                 > $reports/place_area.rpt

lassign [cell_utilization $block] cell_area macro_area core_area utilization
set summary [open $reports/place_summary.rpt w]
puts $summary [format "worst setup slack  %8.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative     %8.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "cell area          %8.0f um2" $cell_area]
puts $summary [format "macro area         %8.0f um2" $macro_area]
puts $summary [format "core area          %8.0f um2" $core_area]
puts $summary [format "utilization        %8.1f %%" $utilization]
close $summary

write_db  $flow_dir/placed.odb
write_def $flow_dir/placed.def

# Netlist of the placed design, for the equivalence check of CI
write_verilog $flow_dir/placed.v
