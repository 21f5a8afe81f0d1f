# =============================================================================
# eco_route.tcl : route a metal fix's touched nets alone
# =============================================================================

# The fix runs beside other layout runs, so it takes six threads
set_thread_count 6

# Inputs
foreach variable {TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS SDC_FUNC RC_TCL LAYOUT_HOOKS
                  ECO_PATCHED_DEF ECO_TOUCHED ECO_ROUTED_DEF ECO_REPORTS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO route FAIL: $variable is not set"
    exit 1
  }
}

# The router's own commands
source $::env(LAYOUT_HOOKS)

# Layout views and the patched design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

# The routers take a net for a clock only where the constraints trace one.
# Without them the touched clock nets were routed as signals, on Metal2 and
# Metal3, where the tree's own nets lie mostly on Metal4 and Metal5.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set block      [ord::get_db_block]
set reports    $::env(ECO_REPORTS)
set routed_def $::env(ECO_ROUTED_DEF)
file mkdir $reports
file delete -force $routed_def

# Failures gather here, and the run stops at the next gate
set failures {}
proc stop_on_failures {failures stage} {
  if {[llength $failures] == 0} {
    return
  }
  foreach failure $failures {
    puts "ECO route FAIL: $failure"
  }
  puts "ECO route: [llength $failures] failures $stage, no routed DEF written"
  exit 1
}

proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

# =============================================================================
# Touched nets
# =============================================================================

set list_file [open $::env(ECO_TOUCHED) r]
set touched {}
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if {$name ne "" && $name ni $touched} {
    lappend touched $name
  }
}
close $list_file
if {[llength $touched] == 0} {
  lappend failures "no net in $::env(ECO_TOUCHED)"
}

# Pins and rule as the patched DEF gives them
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend failures "touched net $name is not in the patched DEF"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend failures "touched net $name is a supply or special net"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend failures "touched net $name still has wiring in the patched DEF"
  }
  set pins_before($name) [pin_names $net]
  if {[llength $pins_before($name)] < 2} {
    puts "ECO route: touched net $name has [llength $pins_before($name)] pin and needs no wiring"
  }
  set rule [$net getNonDefaultRule]
  set rule_before($name) [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
}
set instances_before [llength [$block getInsts]]

# Every wiring fault of the patched DEF must lie on a touched net. A held net
# whose pins changed would keep wires to its old pins, and once it is special
# no check looks at its connections again.
with_output_to_variable wiring_text {
  set wiring_faults [count_wiring_faults]
}
set fault_lines 0
foreach line [split $wiring_text \n] {
  if {$line eq "" || [string match {\[*} $line]} {
    continue
  }
  incr fault_lines
  set on_touched 0
  foreach word [split $line] {
    if {$word in $touched} {
      set on_touched 1
    }
  }
  if {!$on_touched} {
    lappend failures "held net has a wiring fault in the patched DEF: $line"
  }
}
if {$fault_lines != $wiring_faults} {
  lappend failures "the wiring check counted $wiring_faults faults and listed $fault_lines"
}
stop_on_failures $failures "in the inputs"

# =============================================================================
# Held nets
# =============================================================================

# Every other net becomes special, with its wire shapes as special boxes, so
# that neither router moves it. A box odd in both width and height can't be
# written as a special path, so it is held as two overlapping boxes one unit
# narrower.
#
# A special net loses its non-default rule, and the router then came within
# the layer's minimum spacing of the tree's nets. The wires of held nets with
# a rule are therefore widened sideways by the rule's extra spacing. Only this
# session sees the wider boxes, because the splice keeps the held wiring as
# the patched DEF has it.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets     0
set held_shapes   0
set split_boxes   0
set widened_boxes 0
set hold_start [clock milliseconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2} {
      lappend failures "held net [$net getName] has $terms pins and no wiring"
    }
    $net setSpecial
    continue
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr held_shapes
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
      continue
    }
    set layer [$shape getTechLayer]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    if {$rule ne "NULL" && [$layer getRoutingLevel] > 1 && [$rule getLayerRule $layer] ne "NULL"} {
      set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      if {$extra > 0 && $x2 - $x1 >= $y2 - $y1} {
        incr y1 -$extra
        incr y2 $extra
        incr widened_boxes
      } elseif {$extra > 0} {
        incr x1 -$extra
        incr x2 $extra
        incr widened_boxes
      }
    }
    if {($x2 - $x1) % 2 == 0 || ($y2 - $y1) % 2 == 0} {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    } elseif {$x2 - $x1 > 1} {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 NONE
      odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 NONE
      incr split_boxes
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] NONE
      odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 NONE
      incr split_boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts [format "Held nets: %d nets, %d shapes, %d widened and %d split boxes, %.1f s" $held_nets \
  $held_shapes $widened_boxes $split_boxes [expr {([clock milliseconds] - $hold_start) / 1000.0}]]

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $touched} {
    lappend failures "net [$net getName] could not be held"
  }
}
stop_on_failures $failures "while holding nets"

# Markers of a DRC report, each with its kind, nets, whether one of them is
# touched, and its lines
proc drc_markers {report touched} {
  set markers {}
  set file [open $report r]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      lappend markers [list $kind {} 0 $line]
    } elseif {[llength $markers] > 0 && $line ne ""} {
      lassign [lindex $markers end] kind nets on_touched text
      if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        foreach source [split $sources] {
          if {[string match net:* $source]} {
            set name [string range $source 4 end]
            lappend nets $name
            if {$name in $touched} {
              set on_touched 1
            }
          }
        }
      }
      lset markers end [list $kind $nets $on_touched "$text\n$line"]
    }
  }
  close $file
  return $markers
}

# Held layout before routing. The touched nets show as opens, and the widened
# boxes meet neighbours where the flow gave up the rule's spacing, so only
# markers on touched nets, or more markers elsewhere, fail the run.
count_route_violations $reports/eco_held_drc.rpt
set held_markers 0
foreach marker [drc_markers $reports/eco_held_drc.rpt $touched] {
  if {![lindex $marker 2]} {
    incr held_markers
  }
}
puts "Held layout markers before routing: $held_markers"

# =============================================================================
# Global route
# =============================================================================

# Layers and adjustments of the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_nets_to_route $touched
set route_start [clock milliseconds]
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
set global_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

# =============================================================================
# Detailed route and antennas
# =============================================================================

# No diode can be added in metal, so a touched net that breaks an antenna
# rule is cured only by a bridge to the next layer up beside its gate.
# Antenna repair on the global routes bridged nothing here and is left out.
set route_start [clock milliseconds]
route_without_diodes
set detailed_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

puts [format "Global route:   %6.1f s" $global_seconds]
puts [format "Detailed route: %6.1f s" $detailed_seconds]

# =============================================================================
# Checks of the touched nets
# =============================================================================

# Cells
if {[llength [$block getInsts]] != $instances_before} {
  lappend failures "routing changed the cell count from $instances_before to [llength [$block getInsts]]"
}

# Opens
with_output_to_variable wiring_text {
  set wiring_faults [count_wiring_faults]
}
if {$wiring_faults != 0} {
  foreach line [split $wiring_text \n] {
    if {$line ne "" && ![string match {\[*} $line]} {
      lappend failures "wiring fault after routing: $line"
    }
  }
  lappend failures "the wiring check found $wiring_faults faults after routing"
}

# DRC, with the touched nets' markers in a report of their own
count_route_violations $reports/eco_scratch_drc.rpt
set other_markers 0
set drc_file [open $reports/eco_drc.rpt w]
foreach marker [drc_markers $reports/eco_scratch_drc.rpt $touched] {
  lassign $marker kind nets on_touched text
  if {$on_touched} {
    lappend failures "DRC marker $kind on [join $nets { and }]"
    puts $drc_file $text
    foreach name $nets {
      incr net_markers($name)
    }
  } else {
    incr other_markers
  }
}
close $drc_file
if {$other_markers > $held_markers} {
  lappend failures "markers off the touched nets rose from $held_markers to $other_markers"
}

# Pins, rule, layers, markers and antennas of each touched net
set summary [list [format "%-36s %-6s %-10s %4s %9s %5s %7s %8s  %s" net use rule pins "wire (um)" \
  vias markers antennas "wire by layer (um)"]]
set dbu [$block getDbUnitsPerMicron]
set antenna_report ""
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength $pins_before($name)] < 2} {
    lappend summary [format "%-36s %-6s %-10s %4d %9.1f %5d %7d %8d  %s" $name \
      [string tolower [$net getSigType]] $rule_before($name) [llength $pins_before($name)] 0 0 0 0 "no wiring needed"]
    continue
  }
  if {$wire eq "NULL"} {
    lappend failures "touched net $name is unrouted"
    continue
  }
  if {[pin_names $net] ne $pins_before($name)} {
    lappend failures "routing changed the pins of $name"
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  if {$rule_name ne $rule_before($name)} {
    lappend failures "touched net $name had rule $rule_before($name) and now has $rule_name"
  }

  array unset layer_length
  set vias 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > 5} {
      lappend failures "touched net $name has wire on [$layer getName]"
    }
    set length [expr {max([$shape getDX], [$shape getDY])}]
    set layer_name [$layer getName]
    if {[info exists layer_length($layer_name)]} {
      set length [expr {$layer_length($layer_name) + $length}]
    }
    set layer_length($layer_name) $length
  }
  set by_layer {}
  foreach layer_name [lsort [array names layer_length]] {
    lappend by_layer [format "%s %.1f" $layer_name [expr {double($layer_length($layer_name)) / $dbu}]]
  }

  # The widened boxes count as metal of the held nets, so antennas are
  # checked net by net
  with_output_to_variable antenna_text {
    set net_antennas [check_antennas -net $name -verbose]
  }
  append antenna_report $antenna_text
  if {$net_antennas != 0} {
    lappend failures "touched net $name breaks the antenna rules ($net_antennas)"
  }
  set markers [expr {[info exists net_markers($name)] ? $net_markers($name) : 0}]
  lappend summary [format "%-36s %-6s %-10s %4d %9.1f %5d %7d %8d  %s" $name \
    [string tolower [$net getSigType]] $rule_name [llength $pins_before($name)] \
    [expr {double([$wire getLength]) / $dbu}] $vias $markers $net_antennas [join $by_layer {, }]]
}
lappend summary [format "global route %.1f s, detailed route %.1f s, markers off the touched nets %d (%d before)" \
  $global_seconds $detailed_seconds $other_markers $held_markers]

# Reports
set antenna_file [open $reports/eco_antennas.rpt w]
puts -nonewline $antenna_file $antenna_report
close $antenna_file

set summary_file [open $reports/eco_route.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

stop_on_failures $failures "after routing"

# =============================================================================
# Routed DEF
# =============================================================================

write_def $routed_def
puts "ECO route: [llength $touched] nets routed, no DRC or antenna violation"
