# =============================================================================
# clock_move_estimate.tcl : effect of clock pin moves before routing
# =============================================================================

# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, ESTIMATE_LIBS, ESTIMATE_CORNER,
# ESTIMATE_DEF, ESTIMATE_SPEF, ESTIMATE_MOVES, ESTIMATE_REPORT, SDC_FUNC, RC_TCL

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
source $::env(ESTIMATE_MOVES)

# Spare gates opened, as the spare-gate check does
foreach pin [get_pins -quiet spare_g*_clock_gate/GATE] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin [get_full_name $net] $pin
  }
}
set_case_analysis 1 [get_pins spare_g*_clock_gate/GATE]

# =============================================================================
# Figures of one state
# =============================================================================

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || [string match -nocase "*inf*" $value]} {
    return ""
  }
  return $value
}

set clock_pins [all_registers -clock clk_core -clock_pins -edge_triggered]

# Arrival at every register of clk_core, by pin name
proc arrivals {} {
  global clock_pins
  set result [dict create]
  foreach pin $clock_pins {
    set value [arrival $pin]
    if {$value ne ""} {
      dict set result [get_full_name $pin] $value
    }
  }
  return $result
}

proc clock_mean {values} {
  set sum 0.0
  set count 0
  dict for {name value} $values {
    if {![string match "spare_g*" $name]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Worst slack of paths into and out of a set of registers
proc worst {cells direction delay} {
  if {[llength $cells] == 0} {
    return ""
  }
  set paths [find_timing_paths -$direction $cells -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figures {moved others} {
  set values [arrivals]
  set result [dict create arrivals $values mean [clock_mean $values]]
  foreach {key cells} [list moved $moved others $others] {
    foreach {direction delay} {to max to min from max from min} {
      dict set result $key,$direction,$delay [worst $cells $direction $delay]
    }
  }
  return $result
}

# Registers below a net, through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend found $cell
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# =============================================================================
# Registers of the moves
# =============================================================================
set moved {}
set others {}
foreach move $clock_moves {
  lassign $move pin_name from to
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin is_register_clock]} {
    lappend moved $cell
  } else {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net ne ""} {
        lappend moved {*}[registers_below $net]
      }
    }
  }
  foreach net [list $from $to] {
    lappend others {*}[registers_below [get_nets $net]]
  }
}
set moved_names {}
foreach cell $moved {
  lappend moved_names [get_full_name $cell]
}
set other_cells {}
foreach cell [lsort -unique $others] {
  if {[lsearch -exact $moved_names [get_full_name $cell]] < 0} {
    lappend other_cells $cell
  }
}

# =============================================================================
# Extracted, estimated before and estimated after
# =============================================================================
read_spef $::env(ESTIMATE_SPEF)
set extracted [figures $moved $other_cells]

estimate_parasitics -placement
set before [figures $moved $other_cells]

foreach move $clock_moves {
  lassign $move pin_name from to
  disconnect_pin $from [get_pins $pin_name]
  connect_pin $to [get_pins $pin_name]
}
estimate_parasitics -placement
set after [figures $moved $other_cells]

# =============================================================================
# Report
# =============================================================================
set report [open $::env(ESTIMATE_REPORT) w]
set corner $::env(ESTIMATE_CORNER)
puts $report "Clock pin moves at the $corner corner: extracted figures of the start, and the"
puts $report "change that placement estimates give for the moves, added to them (ns)"
puts $report ""
foreach move $clock_moves {
  puts $report "  move [lindex $move 0]: [lindex $move 1] -> [lindex $move 2]"
}
puts $report [format "  %d registers move with the pins, %d other registers hang below the nets" \
  [llength $moved] [llength $other_cells]]

set mean_change [expr {[dict get $after mean] - [dict get $before mean]}]
puts $report ""
puts $report [format "%-34s %9s %9s %9s" figure extracted change estimate]
puts $report [format "%-34s %9.3f %+9.3f %9.3f" "clk_core mean arrival" [dict get $extracted mean] $mean_change \
  [expr {[dict get $extracted mean] + $mean_change}]]
foreach {key label} {moved "moved registers" others "other registers"} {
  foreach {direction delay text} {to max "setup into" to min "hold into" from max "setup from" from min "hold from"} {
    set base [dict get $extracted $key,$direction,$delay]
    set old  [dict get $before $key,$direction,$delay]
    set new  [dict get $after $key,$direction,$delay]
    if {$base eq "" || $old eq "" || $new eq ""} {
      puts $report [format "%-34s %9s" "$text $label" none]
      continue
    }
    puts $report [format "%-34s %9.3f %+9.3f %9.3f" "$text $label" $base [expr {$new - $old}] \
      [expr {$base + $new - $old}]]
  }
}

# Arrival changes against the clock's mean, largest first
puts $report ""
puts $report "Registers whose offset from the mean changes by more than 5 ps"
puts $report [format "%-60s %9s %9s %9s" register "offset" change estimate]
set base_values [dict get $extracted arrivals]
set old_values  [dict get $before arrivals]
set new_values  [dict get $after arrivals]
set base_mean   [dict get $extracted mean]
set rows {}
dict for {name base} $base_values {
  if {![dict exists $old_values $name] || ![dict exists $new_values $name]} {
    continue
  }
  set change [expr {[dict get $new_values $name] - [dict get $old_values $name] - $mean_change}]
  if {abs($change) > 0.005} {
    lappend rows [list $name [expr {$base - $base_mean}] $change]
  }
}
set shown 0
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name offset change
  if {$shown < 40 || abs($change) > 0.02} {
    puts $report [format "%-60s %+9.3f %+9.3f %+9.3f" $name $offset $change [expr {$offset + $change}]]
  }
  incr shown
}
puts $report [format "%d registers changed by more than 5 ps" [llength $rows]]
close $report
