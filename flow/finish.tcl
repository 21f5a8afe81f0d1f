# =============================================================================
# finish.tcl : fill, final checks, timing and the final database
# =============================================================================

set start_db $::env(FLOW_DIR)/routed.odb
set both_modes 1
set ::clock_tree_built 1
source flow/setup.tcl

set block   [ord::get_db_block]
set reports $flow_dir/reports

# =============================================================================
# Fill
# =============================================================================

# Plain fill cells only: decap cells placed after routing break the Metal1
# spacing rules of the kit
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# =============================================================================
# Checks
# =============================================================================

source $::env(LAYOUT_HOOKS)
set antennas    [check_antennas -report_file $reports/final_antennas.rpt]
set wire_faults [count_wiring_faults]
count_route_violations $reports/final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Databases
# =============================================================================

# Written ahead of extraction, which drops the router's patches
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_parasitics -for_timing

set summary [open $reports/final_summary.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "%-11s setup WNS %8.3f ns TNS %9.3f ns   hold WNS %8.3f ns TNS %9.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
lassign [cell_utilization $block] cell_area macro_area core_area utilization
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cells
  }
}
puts $summary [format "cells %d, cell area %.0f um2, utilization %.1f %%" $cells $cell_area $utilization]
puts $summary "antenna violations $antennas, wiring faults $wire_faults"
close $summary

foreach scene {func_slow func_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -digits 3     > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -digits 3     > $reports/final_hold_$scene.rpt
}
report_clock_latency -digits 3                                     > $reports/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Spare map: every spare cell with its master, place and orientation
set spare_map [open $reports/spare_map.rpt w]
puts $spare_map [format "%-22s %-18s %10s %10s %6s" cell master "x (um)" "y (um)" orient]
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
  if {[string match "spare_g*" [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
foreach name [lsort -dictionary $spares] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $spare_map [format "%-22s %-18s %10.2f %10.2f %6s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $spare_map
