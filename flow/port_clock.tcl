# =============================================================================
# port_clock.tcl : port registers brought near their clock's mean arrival
# =============================================================================

# Port budgets count from the mean clock arrival at a clock's registers. A
# gated branch, with the gate's own delay and a subtree below it, reaches the
# link registers up to 0.4 ns after that mean. Each late port register has the
# clock gate above it, or else its leaf buffer, moved one level up the tree,
# where the driver there has a free output; a move that makes any port
# register too early is taken back.

set port_groups {
  clk_core in  {lin_valid lin_first lin_topo[*] lin_data[*] lout_ready pt_in[*]}
  clk_core out {lin_ready lout_valid lout_first lout_nconv[*] lout_data[*] pt_out[*]}
  clk_cfg  in  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  clk_cfg  out {cfg_ack cfg_rdata[*]}
}
# The placement estimate reads a link-in gate's branch short, by up to
# 0.14 ns against the routed tree, so a port register estimated more than
# 0.05 ns late is moved, and a move is kept unless it leaves a port register
# more than 0.12 ns early.
if {![info exists port_window]} {
  set port_window 0.05
}
if {![info exists port_early]} {
  set port_early 0.12
}
set tree_fanout 8

proc port_clock_pins {groups clock} {
  set pins {}
  foreach {group_clock direction ports} $groups {
    if {$group_clock ne $clock} {
      continue
    }
    if {$direction eq "in"} {
      set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
    }
    lappend pins {*}[get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  }
  return [lsort -unique $pins]
}

proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

# Input pin to move for a late register: the clock pin of the nearest clock
# gate above it, or else the input of its leaf buffer. The tree below a gate
# can be built of inverter pairs, so the search for the gate passes
# inverters too, while only a leaf buffer can be the fallback.
proc movable_input {block pin_name} {
  set iterm [$block findITerm $pin_name]
  set leaf ""
  set buffers_only 1
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return $leaf
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
      return [$inst findITerm CLK]
    }
    if {[string match "sg13g2_inv*" $master]} {
      set buffers_only 0
    } elseif {![string match "sg13g2_buf*" $master]} {
      return $leaf
    } elseif {$leaf eq "" && $buffers_only} {
      set leaf [$inst findITerm A]
    }
    set iterm [$inst findITerm A]
  }
}

# Net one level up from an input pin, where its driver has a free output. A
# buffer that drives this pin alone is taken out and the pin takes its place.
proc parent_net {iterm fanout} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
    return ""
  }
  set parent [[$inst findITerm A] getNet]
  if {$parent eq "NULL" || [net_driver $parent] eq ""} {
    return ""
  }
  if {[net_sinks [$iterm getNet]] == 1} {
    return [list $parent $inst]
  }
  if {[net_sinks $parent] >= $fanout} {
    return ""
  }
  return [list $parent ""]
}

proc port_spread {pins mean} {
  set early 0.0
  set late 0.0
  foreach pin $pins {
    set offset [expr {[clock_arrival $pin] - $mean}]
    set early [expr {min($early, $offset)}]
    set late  [expr {max($late, $offset)}]
  }
  list $early $late
}

set block [ord::get_db_block]
set port_report [open $reports/port_clock.rpt w]
puts $port_report [format "%-9s %-7s %9s %9s %9s %9s %9s" clock stage "mean ns" "port ns" "early ns" "late ns" moves]

foreach clock {clk_core clk_cfg} {
  estimate_parasitics -placement

  # A register behind a gate tied closed, such as a spare flop behind its
  # spare gate, has no clock arrival and stays out of the mean
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[clock_arrival $pin] > -1e30} {
      lappend registers $pin
    }
  }
  set ports [port_clock_pins $port_groups $clock]
  set mean [mean_arrival $registers]
  lassign [port_spread $ports $mean] early late
  puts $port_report [format "%-9s %-7s %9.3f %9.3f %+9.3f %+9.3f %9d" $clock before $mean [mean_arrival $ports] $early $late 0]

  set moves 0
  for {set round 0} {$round < 4} {incr round} {
    set late_pins {}
    foreach pin $ports {
      if {[clock_arrival $pin] > $mean + $port_window} {
        lappend late_pins [get_full_name $pin]
      }
    }
    if {[llength $late_pins] == 0} {
      break
    }

    # One move for each gate or leaf buffer above the late registers
    set tried {}
    foreach name $late_pins {
      set input [movable_input $block $name]
      if {$input eq "" || [lsearch -exact $tried $input] >= 0} {
        continue
      }
      lappend tried $input
      set step [parent_net $input $tree_fanout]
      if {$step eq ""} {
        continue
      }
      lassign $step parent bypassed
      set current [$input getNet]
      set early_before $early
      if {$bypassed ne ""} {
        [$bypassed findITerm A] disconnect
      }
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      lassign [port_spread $ports [mean_arrival $registers]] early late
      if {$early < min($early_before, -$port_early)} {
        set early $early_before
        $input disconnect
        $input connect $current
        if {$bypassed ne ""} {
          [$bypassed findITerm A] connect $parent
        }
        estimate_parasitics -placement
        continue
      }
      incr moves
      puts "Moved [[$input getInst] getName]/[[$input getMTerm] getName] from [$current getName] to [$parent getName]"
      if {$bypassed ne ""} {
        puts "Removed [$bypassed getName], which drove it alone"
        odb::dbInst_destroy $bypassed
        odb::dbNet_destroy $current
      }
    }
    set mean [mean_arrival $registers]
  }

  lassign [port_spread $ports $mean] early late
  puts $port_report [format "%-9s %-7s %9.3f %9.3f %+9.3f %+9.3f %9d" $clock after $mean [mean_arrival $ports] $early $late $moves]
}
close $port_report
puts [exec cat $reports/port_clock.rpt]
