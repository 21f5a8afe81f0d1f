# =============================================================================
# port_skew.tcl : clock insertion, skew and port-register spread
# =============================================================================

# Usage: openroad -exit -no_init checks/port_skew.tcl
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, SKEW_LIBS, SKEW_CORNER, SKEW_DEF,
# SKEW_STAGE (routed or cts), SKEW_LIMIT_NS, SDC_FUNC, RC_TCL, RCX_RULES, SKEW_DIR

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
set clock_means [dict create]
puts ""
puts [format "%-9s %7s %9s %9s %9s %9s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk_core clk_cfg} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  if {[llength $pins] == 0} {
    puts "FAIL $clock has no register clock pins"
    incr failures
    continue
  }
  # A register behind a gate tied closed, such as a spare flop behind its
  # spare gate, has no clock arrival and stays out of the mean
  set values [lsort -real [lsearch -all -inline -not -regexp [arrivals $pins] {inf|Inf|INF}]]
  set low  [lindex $values 0]
  set high [lindex $values end]
  dict set clock_means $clock [mean $values]
  puts [format "%-9s %7d %9.0f %9.0f %9.0f %9.0f" $clock [llength $values] $low [mean $values] $high \
    [expr {$high - $low}]]
}

# =============================================================================
# Port registers against their clock's means
# =============================================================================

# Every port register must lie within SKEW_LIMIT_NS of the mean arrival at
# its clock's port registers, and of the mean at all its clock's registers,
# from which sign-off counts the port budgets
set limit [expr {1000.0 * $::env(SKEW_LIMIT_NS)}]
set groups {
  "link in"               clk_core  in  {lin_valid lin_first lin_topo[*] lin_data[*] lout_ready}
  "link out"              clk_core  out {lin_ready lout_valid lout_first lout_nconv[*] lout_data[*]}
  "pass-through in"       clk_core  in  {pt_in[*]}
  "pass-through out"      clk_core  out {pt_out[*]}
  "register port in"      clk_cfg   in  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  "register port out"     clk_cfg   out {cfg_ack cfg_rdata[*]}
}

set port_pins [dict create]
set group_values [dict create]
foreach {group clock direction ports} $groups {
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  set pins [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  if {[llength $pins] == 0} {
    puts [format "%-18s no registers found" $group]
    incr failures
    continue
  }
  dict set group_values $group [arrivals $pins]
  foreach pin $pins value [arrivals $pins] {
    dict set port_pins $clock [get_full_name $pin] $value
  }
}

puts ""
puts "Offsets of each group's earliest and latest register from the mean of the"
puts "clock's port registers (port) and of all its registers (clock), in ps."
puts [format "%-18s %-9s %9s %9s %9s %11s %11s" group clock registers "mean ps" "spread ps" "port" "clock"]
foreach {group clock direction ports} $groups {
  if {![dict exists $group_values $group] || ![dict exists $clock_means $clock]} {
    continue
  }
  set values [dict get $group_values $group]
  set port_mean  [mean [dict values [dict get $port_pins $clock]]]
  set clock_mean [dict get $clock_means $clock]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mark ""
  foreach reference [list $port_mean $clock_mean] {
    if {$reference - $low > $limit || $high - $reference > $limit} {
      set mark "  over"
    }
  }
  if {$mark ne ""} {
    incr failures
  }
  puts [format "%-18s %-9s %9d %9.0f %9.0f %+5.0f/%+5.0f %+5.0f/%+5.0f%s" $group $clock [llength $values] \
    [mean $values] [expr {$high - $low}] [expr {$low - $port_mean}] [expr {$high - $port_mean}] \
    [expr {$low - $clock_mean}] [expr {$high - $clock_mean}] $mark]
}

puts ""
foreach clock [dict keys $port_pins] {
  set values [dict values [dict get $port_pins $clock]]
  puts [format "%-9s port registers %4d, port mean %6.0f ps, clock mean %6.0f ps, limit +-%.0f ps" $clock \
    [llength $values] [mean $values] [dict get $clock_means $clock] $limit]
}

puts ""
if {$failures > 0} {
  puts "SKEW CHECK FAIL ($failures)"
  exit 1
}
puts "SKEW CHECK PASS"
