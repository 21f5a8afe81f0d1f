# =============================================================================
# port_skew.tcl : report of clock insertion, skew and port-register spread
# =============================================================================

# Usage: openroad -exit -no_init checks/port_skew.tcl
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, SKEW_LIBS, SKEW_CORNER, SKEW_DEF,
# SKEW_STAGE (routed or cts), SDC_FUNC, RC_TCL, RCX_RULES, SKEW_DIR

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

# =============================================================================
# Parasitics
# =============================================================================
set stage $::env(SKEW_STAGE)
if {$stage eq "routed"} {
  define_process_corner -ext_model_index 0 $::env(SKEW_CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(SKEW_DIR)/routed_$::env(SKEW_CORNER).spef
  write_spef $spef
  read_spef $spef
  set wires "extracted from the routing"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement, no routing yet"
}
puts "Input:   $::env(SKEW_DEF) ($stage), $::env(SKEW_CORNER) corner, late arrivals"
puts "Wires:   $wires"

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {1000.0 * [get_property $pin arrival_max_rise]}]
  }
  return $values
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# =============================================================================
# Insertion delay and skew per clock
# =============================================================================
set failures 0
puts ""
puts [format "%-9s %7s %9s %9s %9s %9s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk_core clk_cfg} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  if {[llength $pins] == 0} {
    puts "FAIL $clock has no register clock pins"
    incr failures
    continue
  }
  set values [lsort -real [arrivals $pins]]
  set low  [lindex $values 0]
  set high [lindex $values end]
  puts [format "%-9s %7d %9.0f %9.0f %9.0f %9.0f" $clock [llength $values] $low [mean $values] $high \
    [expr {$high - $low}]]
}

# =============================================================================
# Port registers against their mean
# =============================================================================
set groups {
  "link in"               clk_core  in  {lin_valid lin_first lin_topo[*] lin_data[*] lout_ready}
  "link out"              clk_core  out {lin_ready lout_valid lout_first lout_nconv[*] lout_data[*]}
  "pass-through in"       clk_core  in  {pt_in[*]}
  "pass-through out"      clk_core  out {pt_out[*]}
  "register port in"      clk_cfg   in  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  "register port out"     clk_cfg   out {cfg_ack cfg_rdata[*]}
}

puts ""
puts [format "%-18s %-9s %9s %9s %9s %9s" group clock registers "mean ps" "early ps" "late ps"]
foreach {group clock direction ports} $groups {
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  set pins [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  if {[llength $pins] == 0} {
    puts [format "%-18s %-9s %9d  no registers found" $group $clock 0]
    incr failures
    continue
  }

  set values  [arrivals $pins]
  set average [mean $values]
  set early   [expr {[tcl::mathfunc::min {*}$values] - $average}]
  set late    [expr {[tcl::mathfunc::max {*}$values] - $average}]
  puts [format "%-18s %-9s %9d %9.0f %+9.0f %+9.0f" $group $clock [llength $pins] $average $early $late]
}

puts ""
if {$failures > 0} {
  puts "SKEW REPORT INCOMPLETE ($failures)"
  exit 1
}
puts "SKEW REPORT DONE"
