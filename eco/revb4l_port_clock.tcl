# =============================================================================
# revb4l_port_clock.tcl : spare gates balanced and tied, port step trigger
# =============================================================================

# With the enables open while the tree is built, the tree builder balances
# the spare gates' flops with their neighbours to within about 0.17 ns at
# placement. While the enables are still open, a gate whose flops lie more
# than spare_window from the mean of their 8 nearest functional registers
# is tried on the nets of the free-running tree nearby, and left on the one
# that brings its flops nearest, measured with the wires estimated anew. A
# net takes one such gate at most, lies within spare_reach of it, keeps
# within the fanout of 8 and has an even count of inverters above it, so
# the clock keeps its sense. Gates moved up the tree without these bounds
# piled onto the same trunk nets and made whole branches late by up to 1 ns.
set spare_window     0.05
set spare_reach      100.0
set spare_candidates 6
set spare_fanout     8

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_mode func
estimate_parasitics -placement

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc spare_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc spare_place {iterm} {
  global spare_dbu
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
}

proc spare_distance {net x y} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    lassign [spare_place $iterm] px py
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  return $nearest
}

proc spare_offset {flops target} {
  estimate_parasitics -placement
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [spare_arrival $flop]}]
  }
  expr {$sum / [llength $flops] - $target}
}

# Functional register clock pins on clk_core
set functional {}
foreach inst [$spare_block getInsts] {
  if {[string match "spare_g*" [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL" || "clk_core" ni [lmap found [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $found}]} {
    continue
  }
  lappend functional [list $clock {*}[spare_place $clock]]
}

proc spare_target {x y} {
  global functional
  set distances {}
  foreach entry $functional {
    lassign $entry iterm fx fy
    lappend distances [list [expr {hypot($fx - $x, $fy - $y)}] $iterm]
  }
  set sum 0.0
  foreach entry [lrange [lsort -real -index 0 $distances] 0 7] {
    set sum [expr {$sum + [spare_arrival [lindex $entry 1]]}]
  }
  expr {$sum / 8.0}
}

# Nets of the free-running tree, from the clock port down through buffers
# and inverters, with an even count of inverters above them
set tree_nets {}
set pending [list [list [[$spare_block findBTerm clk_core] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {!$inverted && [spare_driver $net] ne ""} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName] -> kind]} {
      continue
    }
    set output [[[$iterm getInst] getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend pending [list $output [expr {$inverted ^ ($kind eq "inv")}]]
    }
  }
}

# Gates beyond the window tried on the nets nearby whose arrival at their
# driver, plus the gate's branch delay, comes nearest. A net that already
# drives a spare gate is left out: in run r39 a third gate joined such a
# leaf, made the two already there later too, and all three came out about
# 0.07 ns later once routed. A net that brings the flops early is also tried
# through a delay buffer beside the gate, since the tree's levels lie 0.1 to
# 0.3 ns apart and in run r39 two gates found no net within 0.11 ns.
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]

proc spare_gate_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match "spare_g*_clock_gate" [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

set spare_report [open $reports/spare_clock.rpt w]
puts $spare_report [format "%-22s %10s %10s %10s  %-28s %-6s %s" gate "target ns" "before ns" "after ns" "clock net" delay "offsets tried"]
set spare_taken {}
set spare_moves 0
set spare_delays 0
foreach gate [$spare_block getInsts] {
  if {![regexp {^spare_g(\d+)_clock_gate$} [$gate getName] -> number]} {
    continue
  }
  set prefix spare_g$number
  set clock_pin [$gate findITerm CLK]
  set flops [list [[$spare_block findInst ${prefix}_dffr] findITerm CLK] [[$spare_block findInst ${prefix}_dffrs] findITerm CLK]]
  lassign [spare_place $clock_pin] x y
  set target [spare_target $x $y]
  set current [$clock_pin getNet]
  set before [spare_offset $flops $target]
  set best [list $current 0]
  set best_offset $before
  set tried {}
  if {abs($before) > $spare_window} {
    set below [expr {$before + $target - [spare_arrival [spare_driver $current]]}]
    set ranked {}
    foreach net $tree_nets {
      if {$net eq $current || [dict exists $spare_taken [$net getName]] || [spare_sinks $net] >= $spare_fanout} {
        continue
      }
      if {[spare_gate_count $net] > 0 || [spare_distance $net $x $y] > $spare_reach} {
        continue
      }
      lappend ranked [list [expr {abs([spare_arrival [spare_driver $net]] + $below - $target)}] $net]
    }

    # Delay buffer, unused until a net brings the flops early
    set delay [odb::dbInst_create $spare_block $delay_master spare${number}_clock_delay]
    set delay_net [odb::dbNet_create $spare_block spare${number}_delayed_clock]
    [$delay findITerm X] connect $delay_net
    $delay setLocation [lindex [$gate getLocation] 0] [lindex [$gate getLocation] 1]
    $delay setPlacementStatus PLACED

    set trials [list $current]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_candidates - 1}]] {
      lappend trials [lindex $entry 1]
    }
    foreach net $trials {
      if {$net eq $current} {
        set offset $before
      } else {
        $clock_pin disconnect
        $clock_pin connect $net
        set offset [spare_offset $flops $target]
        lappend tried [format "%+.3f" $offset]
        if {abs($offset) < abs($best_offset)} {
          set best [list $net 0]
          set best_offset $offset
        }
      }
      if {$offset < -$spare_window} {
        $clock_pin disconnect
        $clock_pin connect $delay_net
        [$delay findITerm A] connect $net
        set offset [spare_offset $flops $target]
        lappend tried [format "%+.3fd" $offset]
        if {abs($offset) < abs($best_offset)} {
          set best [list $net 1]
          set best_offset $offset
        }
        [$delay findITerm A] disconnect
      }
    }

    lassign $best net delayed
    $clock_pin disconnect
    if {$delayed} {
      [$delay findITerm A] connect $net
      $clock_pin connect $delay_net
      $delay setDoNotTouch 1
      $delay_net setDoNotTouch 1
      incr spare_delays
    } else {
      $clock_pin connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
    if {$net ne $current} {
      dict set spare_taken [$net getName] 1
      incr spare_moves
    }
  }
  lassign $best net delayed
  puts $spare_report [format "%-22s %10.3f %+10.3f %+10.3f  %-28s %-6s %s" [$gate getName] $target $before \
    [spare_offset $flops $target] [$net getName] [expr {$delayed ? "buf_1" : "-"}] $tried]
}
close $spare_report

# Spare gates closed again
foreach entry $spare_gate_ties {
  lassign $entry iterm net
  $iterm connect $net
}
foreach entry $spare_gate_ties {
  lassign $entry iterm net
  $net setDoNotTouch 1
  [$iterm getInst] setDoNotTouch 1
}
puts "Spare clock gates: [expr {[llength $spare_gate_ties] / 2}] tied closed, $spare_moves moved in the tree, $spare_delays behind a delay buffer"

# With revision B's trigger of 0.12 ns a link-in gate estimated 0.11 ns late
# at the tree was left alone, and its registers lay 0.28 ns after the mean
# once routed. The link-in group grows by a fourth slot here, so gates move
# up the tree from 0.05 ns late, as in the 150 MHz grade.
set port_window 0.05
