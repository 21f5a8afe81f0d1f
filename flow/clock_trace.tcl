# =============================================================================
# clock_trace.tcl : clock paths of late port registers and spare flops
# =============================================================================

# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, TRACE_LIBS, TRACE_CORNER,
# TRACE_DEF, TRACE_LIMIT_NS, TRACE_REACH_UM, TRACE_SPARE_GROUPS, SDC_FUNC,
# RC_TCL, RCX_RULES, TRACE_DIR

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_def $::env(TRACE_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

# Parasitics of an earlier run of the same layout are read again
set corner $::env(TRACE_CORNER)
set spef $::env(TRACE_DIR)/trace_$corner.spef
if {![info exists ::env(TRACE_SPEF_READY)] || ![file exists $spef]} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare gates opened, as the spare-gate check does, so that the spare flops
# have a clock arrival
foreach pin [get_pins -quiet spare_g*_clock_gate/GATE] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin [get_full_name $net] $pin
  }
}
set_case_analysis 1 [get_pins spare_g*_clock_gate/GATE]

# =============================================================================
# Helpers
# =============================================================================

proc arrival {pin {edge rise}} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || [string match -nocase "*inf*" $value]} {
    return ""
  }
  return $value
}

proc slew {pin {edge rise}} {
  get_property $pin slew_max_$edge
}

proc edge {parity} {
  expr {$parity ? "fall" : "rise"}
}

proc location {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {0 0}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc net_of {pin} {
  get_nets -quiet -of_objects $pin
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

proc sinks_of {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# Total load of a net, pins and extracted wire, in fF
proc net_load {net} {
  # The report runs in the global scope
  set ::load_net [get_full_name $net]
  with_output_to_variable ::load_text {
    report_net -digits 5 $::load_net
  }
  set text $::load_text
  set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
  if {[regexp "Total capacitance:\\s+($number)(?:-($number))?" $text -> low high]} {
    if {$high eq ""} {
      set high $low
    }
    return [expr {1000.0 * $high}]
  }
  return -1
}

# Clock input of a tree cell: a buffer's or inverter's only input, a gate's CLK
proc clock_input {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne ""} {
    return $pin
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  return ""
}

proc inverting {cell} {
  string match "sg13g2_inv*" [get_property $cell ref_name]
}

# Stages from the clock port down to a pin, each as a list of net, driver
# cell, master, inverting and the driver's output pin
proc trace {pin} {
  set stages {}
  while {1} {
    set net [net_of $pin]
    if {$net eq ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set stages [linsert $stages 0 [list $net port port 0 ""]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set stages [linsert $stages 0 [list $net $cell [get_property $cell ref_name] [inverting $cell] $driver]]
    set pin [clock_input $cell]
    if {$pin eq ""} {
      break
    }
  }
  return $stages
}

# Polarity of a net: inversions from the port, even or odd
proc polarity {stages} {
  set count 0
  foreach stage $stages {
    incr count [lindex $stage 3]
  }
  expr {$count % 2}
}

# =============================================================================
# Clock mean and port registers
# =============================================================================
set values {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  if {[string match "spare_g*" [get_full_name $pin]]} {
    continue
  }
  set value [arrival $pin]
  if {$value ne ""} {
    lappend values $value
  }
}
set clock_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set limit $::env(TRACE_LIMIT_NS)

set targets {}
set groups {
  link_in   {lin_valid lin_first lin_topo[*] lin_data[*] lout_ready}
  link_out  {lin_ready lout_valid lout_first lout_nconv[*] lout_data[*]}
  pt_in     {pt_in[*]}
  pt_out    {pt_out[*]}
}
set port_registers [dict create]
foreach {group ports} $groups {
  if {[string match "*_in" $group]} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"] {
    dict set port_registers [get_full_name $pin] $group
  }
}

set report [open $::env(TRACE_DIR)/trace_$corner.rpt w]
puts $report "Clock paths at the $corner corner, extracted, late rising arrivals (ns)"
puts $report [format "clk_core mean over %d registers: %.3f ns; port registers: %d; trace limit %.3f ns" \
  [llength $values] $clock_mean [dict size $port_registers] $limit]

# Offsets of every port register, for the record
set offsets [open $::env(TRACE_DIR)/port_offsets_$corner.tsv w]
dict for {name group} $port_registers {
  set pin [get_pins $name]
  set value [arrival $pin]
  if {$value eq ""} {
    continue
  }
  set stages [trace $pin]
  set gate "-"
  foreach stage $stages {
    if {[string match "sg13g2_*lgcp*" [lindex $stage 2]]} {
      set gate [get_full_name [lindex $stage 1]]
    }
  }
  set leaf [get_full_name [lindex $stages end 0]]
  puts $offsets [format "%s\t%s\t%.4f\t%+.4f\t%s\t%s" $name $group $value [expr {$value - $clock_mean}] $gate $leaf]
  if {abs($value - $clock_mean) > $limit} {
    lappend targets $pin
  }
}
close $offsets

foreach group $::env(TRACE_SPARE_GROUPS) {
  foreach pin [get_pins -quiet -regexp "spare_g${group}_dffrs?/CLK"] {
    lappend targets $pin
  }
}

# =============================================================================
# Stage by stage
# =============================================================================

# Registers on one leaf net share their path, so each leaf is traced once
set leaves [dict create]
foreach pin $targets {
  set leaf [get_full_name [net_of $pin]]
  dict lappend leaves $leaf $pin
}

puts $report ""
puts $report "Columns: stage, net, driver, master, polarity after the driver, fanout,\
  load fF, slew ns and arrival ns at the driver's output, driver x y um"
set moves [dict create]
dict for {leaf pins} $leaves {
  set first [lindex $pins 0]
  set stages [trace $first]
  set offsets_text {}
  foreach pin $pins {
    lappend offsets_text [format "%+.3f" [expr {[arrival $pin] - $clock_mean}]]
  }
  puts $report ""
  puts $report [format "Leaf %s: %d traced sinks, offsets %s .. %s" $leaf [llength $pins] \
    [tcl::mathfunc::min {*}$offsets_text] [tcl::mathfunc::max {*}$offsets_text]]
  set names {}
  foreach pin [lrange $pins 0 3] {
    lappend names [get_full_name $pin]
  }
  puts $report "  e.g. [join $names {, }]"
  set parity 0
  set index 0
  foreach stage $stages {
    lassign $stage net cell master invert driver
    set parity [expr {($parity + $invert) % 2}]
    set fanout [llength [sinks_of $net]]
    set load [net_load $net]
    if {$driver eq ""} {
      puts $report [format "  %2d %-44s %-34s %-16s" $index [get_full_name $net] port port]
    } else {
      lassign [location $driver] x y
      puts $report [format "  %2d %-44s %-34s %-16s %s %3d %7.1f %6.3f %6.3f %7.1f %7.1f" $index \
        [get_full_name $net] [get_full_name $cell] $master [expr {$parity ? "inv" : "pos"}] $fanout $load \
        [slew $driver [edge $parity]] [arrival $driver [edge $parity]] $x $y]
    }
    incr index
  }
}

# =============================================================================
# Free tree nets within reach
# =============================================================================

# Every net of the free clk_core tree, from the port down to the clock gates,
# with its polarity, fanout and the arrival at its driver's output
set free [dict create]
set queue [list [list [get_nets clk_core] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net parity
  set name [get_full_name $net]
  if {[dict exists $free $name]} {
    continue
  }
  set driver [driver_of $net]
  set x 0
  set y 0
  set time 0.0
  if {$driver ne ""} {
    lassign [location $driver] x y
    set time [arrival $driver [edge $parity]]
  }
  set sinks [sinks_of $net]
  set master port
  if {$driver ne ""} {
    set master [get_property [get_cells -of_objects $driver] ref_name]
  }
  dict set free $name [list $parity [llength $sinks] $time $x $y [net_load $net] $master]
  foreach sink $sinks {
    set cell [get_cells -of_objects $sink]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && [string match "clkbuf_*" [get_full_name $cell]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [net_of $output]
      if {$next ne ""} {
        lappend queue [list $next [expr {($parity + [inverting $cell]) % 2}]]
      }
    }
  }
}

# Pins to move: the clock input of each functional or spare gate on a traced
# path, and each traced register that no gate drives
set movable [dict create]
dict for {leaf pins} $leaves {
  set stages [trace [lindex $pins 0]]
  set gate ""
  foreach stage $stages {
    if {[string match "sg13g2_*lgcp*" [lindex $stage 2]]} {
      set gate [lindex $stage 1]
    }
  }
  if {$gate ne ""} {
    dict set movable [get_full_name $gate]/CLK 1
  } else {
    foreach pin $pins {
      dict set movable [get_full_name $pin] 1
    }
  }
}

set reach $::env(TRACE_REACH_UM)
puts $report ""
puts $report "Nets of the free tree within $reach um of each pin to move, with the same polarity,"
puts $report "an earlier arrival at the driver and fewer than 8 sinks once the pin joins."
puts $report "Columns: net, driver, sinks now, load fF, arrival ns at the driver's output, gain ns against"
puts $report "the present net's driver, driver x y um, distance um (Manhattan, pin to driver)"
dict for {name unused} $movable {
  set pin [get_pins $name]
  set present [get_full_name [net_of $pin]]
  if {![dict exists $free $present]} {
    puts $report ""
    puts $report "$name on $present: not a free tree net"
    continue
  }
  lassign [dict get $free $present] parity fanout time
  lassign [location $pin] px py
  puts $report ""
  puts $report [format "%s on %s (%s, %d sinks, driver arrival %.3f ns), pin at %.1f %.1f um" $name $present \
    [expr {$parity ? "inv" : "pos"}] $fanout $time $px $py]
  set rows {}
  dict for {other entry} $free {
    lassign $entry other_parity other_fanout other_time x y load master
    if {$other eq $present || $other eq "clk_core" || $other_parity != $parity} {
      continue
    }
    if {$other_fanout + 1 >= 8 || $other_time >= $time} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $reach} {
      continue
    }
    lappend rows [list $other $master $other_fanout $load $other_time [expr {$time - $other_time}] $x $y $distance]
  }
  foreach row [lsort -real -index 8 $rows] {
    puts $report [format "  %-32s %-13s %3d %7.1f %6.3f %+6.3f %7.1f %7.1f %6.0f" {*}$row]
  }
}
close $report
