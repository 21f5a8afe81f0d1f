# =============================================================================
# spare_gates.tcl : spare flops timed behind opened spare clock gates
# =============================================================================

# Usage: openroad -exit -no_init checks/spare_gates.tcl
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, SPARE_LIBS, SPARE_CORNER, SPARE_DEF,
# SPARE_STAGE (routed or cts), SPARE_SKEW_NS, SDC_FUNC, RC_TCL, RCX_RULES, SPARE_DIR

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_def $::env(SPARE_DEF)

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

# =============================================================================
# Parasitics
# =============================================================================
set corner $::env(SPARE_CORNER)
set stage  $::env(SPARE_STAGE)
if {$stage eq "routed"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(SPARE_DIR)/routed_$corner.spef
  write_spef $spef
  read_spef $spef
  set wires "extracted from the routing"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement, no routing yet"
}
puts "Input:   $::env(SPARE_DEF) ($stage), $corner corner, late clock arrivals"
puts "Wires:   $wires"

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# =============================================================================
# Spare gates opened
# =============================================================================

# GATE and SCE of every spare gate are tied low, so the timer carries the
# constant and the spare flops have no clock. Case analysis 1 on GATE stands
# for the metal-only fix that moves it to the group's high tie. GATE leaves
# its tie first, in memory only, because the tie's 0 would conflict with it.
set gates [get_cells -quiet spare_g*_clock_gate]
foreach pin [get_pins -quiet spare_g*_clock_gate/GATE] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin [get_full_name $net] $pin
  }
}
if {[llength $gates] > 0} {
  set_case_analysis 1 [get_pins spare_g*_clock_gate/GATE]
}

set spares [get_cells -quiet -regexp {spare_g[0-9]+_dffrs?}]
if {[llength $gates] == 0} {
  fail "no spare clock gate (spare_g*_clock_gate) in the layout"
}
if {[llength $spares] == 0} {
  fail "no spare flop (spare_g*_dffr, spare_g*_dffrs) in the layout"
}

# =============================================================================
# Registers on clk_core
# =============================================================================
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc centre {cell} {
  global dbu
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# A register list by clock ignores constants, so a clock pin counts as
# clocked only where clk_core itself arrives
proc on_core_clock {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk_core"} {
      return 1
    }
  }
  return 0
}

# Functional registers are the standard-cell flops outside the spare groups
set functional {}
foreach cell [all_registers -clock clk_core -cells -edge_triggered] {
  if {[regexp {^spare_g[0-9]+_} [get_full_name $cell]]} {
    continue
  }
  if {![[[sta::sta_to_db_inst $cell] getMaster] isCore]} {
    continue
  }
  if {![on_core_clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]]} {
    continue
  }
  lassign [centre $cell] x y
  lappend functional [list $cell $x $y]
}

# =============================================================================
# Clock of each spare flop
# =============================================================================

# The tree builder puts buffers below some spare gates, so the clock is
# followed up through single-input cells to the first other cell
proc clock_source {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    foreach output [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $output
    }
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      if {$ports eq ""} {
        return "no driver"
      }
      return "port [get_name $ports]"
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return [get_full_name $cell]
    }
    set pin $inputs
  }
}

set timed {}
set flop_gate [dict create]
foreach flop $spares {
  set name [get_full_name $flop]
  set clock_pin [get_pins $name/CLK]
  set gate [clock_source $clock_pin]
  if {![on_core_clock $clock_pin]} {
    fail "$name has no clock from clk_core (its clock comes from $gate)"
  } elseif {![regexp {^spare_g[0-9]+_clock_gate$} $gate]} {
    fail "$name is clocked from $gate, not from a spare gate"
  } else {
    lappend timed $flop
    dict set flop_gate $name $gate
  }
}
puts "Gates:   [llength $gates] spare clock gates, GATE held at 1"
puts "Spares:  [llength $spares] spare flops, [llength $timed] clocked through a spare gate,\
  [llength $functional] functional registers on clk_core"

# =============================================================================
# Nearest functional registers
# =============================================================================
set neighbour_count 8
set neighbours [dict create]
foreach flop $timed {
  lassign [centre $flop] x0 y0
  set distances {}
  foreach entry $functional {
    lassign $entry cell x y
    lappend distances [list [expr {hypot($x - $x0, $y - $y0)}] $cell]
  }
  dict set neighbours [get_full_name $flop] [lrange [lsort -real -index 0 $distances] 0 [expr {$neighbour_count - 1}]]
}

# =============================================================================
# Skew against the neighbours
# =============================================================================

# Every spare flop must arrive within the tree's skew target of the mean of
# its nearest functional registers, so that an opened gate lands on a
# balanced leaf. The neighbours themselves may differ by more than the target
# where gated branches and port registers meet.
set skew_limit [expr {double($::env(SPARE_SKEW_NS))}]
set worst_skew 0.0
set worst_skew_text "none"
set skew_over 0
puts ""
puts "Clock arrival of each spare flop against its $neighbour_count nearest functional registers (ns)"
puts [format "%-18s %-22s %8s %8s %8s %8s %8s %9s" flop gate arrival "near min" "near max" "mean" offset "reach um"]
foreach flop $timed {
  set name [get_full_name $flop]
  set own [arrival [get_pins $name/CLK]]
  set values {}
  foreach entry [dict get $neighbours $name] {
    set cell [lindex $entry 1]
    lappend values [arrival [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {$own - $mean}]
  set mark ""
  if {abs($offset) > $skew_limit} {
    set mark "  over"
    incr skew_over
    fail [format "%s arrives %+.3f ns from its neighbours' mean, beyond %.3f ns" $name $offset $skew_limit]
  }
  if {abs($offset) >= abs($worst_skew)} {
    set worst_skew $offset
    set worst_skew_text "$name against its neighbours' mean"
  }
  puts [format "%-18s %-22s %8.3f %8.3f %8.3f %8.3f %+8.3f %9.1f%s" $name [dict get $flop_gate $name] $own \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $offset \
    [lindex [dict get $neighbours $name] end 0] $mark]
}

# =============================================================================
# Hold with a neighbour's output on D
# =============================================================================

# Each spare flop's D leaves its tie for the output net of its nearest
# functional register, in memory only. The new connection has no wire in the
# parasitics, so its delay is zero, which is the worst case for hold.
set hold_pairs {}
foreach flop $timed {
  set name   [get_full_name $flop]
  set source [lindex [dict get $neighbours $name] 0 1]
  set output ""
  foreach pin [get_pins -of_objects $source -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      set output $pin
      break
    }
  }
  if {$output eq ""} {
    fail "$name: nearest register [get_full_name $source] drives no net"
    continue
  }
  set data_pin [get_pins $name/D]
  disconnect_pin [get_full_name [get_nets -of_objects $data_pin]] $data_pin
  connect_pin [get_full_name [get_nets -of_objects $output]] $data_pin
  lappend hold_pairs [list $name [get_full_name $output]]
}

puts ""
puts "Hold at each spare flop's D, fed from its nearest functional register (ns)"
puts "The connection is made in memory, and its wire is taken as zero."
puts [format "%-18s %8s  %s" flop slack from]
set worst_hold ""
set worst_hold_pin ""
set hold_short 0
foreach pair $hold_pairs {
  lassign $pair name output
  set slack [get_property [get_pins $name/D] slack_min]
  if {![string is double -strict $slack]} {
    fail "$name/D has no hold check"
    continue
  }
  set mark ""
  if {$slack < 0.0} {
    set mark "  violated"
    incr hold_short
    fail [format "%s/D hold slack %.3f ns from %s" $name $slack $output]
  }
  if {$worst_hold eq "" || $slack < $worst_hold} {
    set worst_hold $slack
    set worst_hold_pin "$name/D"
    set worst_hold_from $output
  }
  puts [format "%-18s %8.3f  %s%s" $name $slack $output $mark]
}

if {$worst_hold_pin ne ""} {
  puts ""
  report_checks -path_delay min -to [get_pins $worst_hold_pin] -fields {slew capacitance fanout} -digits 3
}

# =============================================================================
# Summary
# =============================================================================
set timed_count [llength $timed]
puts [format "Skew:    worst offset %+.3f ns, %s (%d of %d beyond %.3f ns)" $worst_skew $worst_skew_text \
  $skew_over $timed_count $skew_limit]
if {$worst_hold eq ""} {
  puts "Hold:    no spare flop timed"
} else {
  puts [format "Hold:    worst slack %.3f ns at %s from %s (%d of %d below 0)" $worst_hold $worst_hold_pin \
    $worst_hold_from $hold_short [llength $hold_pairs]]
}
if {$timed_count == 0} {
  fail "no spare flop is clocked and timed"
}
if {$failures > 0} {
  puts "Result:  FAIL at the $corner corner ($failures failures)"
  exit 1
}
puts "Result:  PASS at the $corner corner"
