# =============================================================================
# eco_finish.tcl : database, netlist and reports of a metal fix
# =============================================================================

# Environment: ECO_FINAL_DEF, FLOW_DIR, SLOW_LIBS, FAST_LIBS, SDC_FUNC,
# SDC_SHIFT, RC_TCL, RCX_RULES, TECH_LEF, CELL_LEF, MACRO_LEFS, LAYOUT_HOOKS

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
set_thread_count 8

foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]

# =============================================================================
# Database and netlist
# =============================================================================

write_db $flow_dir/final.odb
write_verilog $flow_dir/final.v

# =============================================================================
# Checks of the wiring
# =============================================================================

source $::env(LAYOUT_HOOKS)
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
set wire_faults [count_wiring_faults]
count_route_violations $reports/final_drc.rpt

# =============================================================================
# Timing on extracted wires
# =============================================================================

set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_slow  -mode func  -liberty $::env(SLOW_LIBS)
define_scene func_fast  -mode func  -liberty $::env(FAST_LIBS)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func
source $::env(RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing

set summary [open $reports/final_summary.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "%-11s setup WNS %8.3f ns TNS %9.3f ns   hold WNS %8.3f ns TNS %9.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cells
  }
}
puts $summary "cells $cells, antenna violations $antennas, wiring faults $wire_faults"
close $summary

foreach scene {func_slow func_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $reports/final_hold_$scene.rpt
}
report_clock_latency -digits 3 > $reports/final_latency.rpt
