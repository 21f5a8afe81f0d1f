# =============================================================================
# eco_moves.tcl : clock pin moves on a routed database
# =============================================================================

# Environment: ECO_START_DB, ECO_MOVES, ECO_PATCHED_DEF, ECO_TOUCHED, ECO_REPORTS

read_db $::env(ECO_START_DB)
source $::env(ECO_MOVES)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "ECO FAIL $message"
  incr failures
}

# =============================================================================
# Clock paths
# =============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Path of a net up to its clock port: inversions, the enable nets of the
# clock gates on the way, and the port's name ("" if it ends elsewhere)
proc clock_path {net} {
  set inversions 0
  set enables {}
  set seen 0
  while {[incr seen] < 64} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list $inversions $enables [$bterm getName]]
      }
      return [list $inversions $enables ""]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      incr inversions
      set input [$inst findITerm A]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set input [$inst findITerm A]
    } elseif {[string match "sg13g2_*lgcp_*" $master]} {
      set enable [[$inst findITerm GATE] getNet]
      lappend enables [expr {$enable eq "NULL" ? "none" : [$enable getName]}]
      set input [$inst findITerm CLK]
    } else {
      return [list $inversions $enables ""]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list $inversions $enables ""]
    }
  }
  return [list $inversions $enables ""]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# =============================================================================
# Moves
# =============================================================================

# A pin moves only between nets of one clock and one polarity, below the same
# gate enables, onto a net left with fewer than 8 sinks. No spare cell may
# drive the new net, and of the spare cells only a spare gate's clock moves.
set touched {}
set log [open $::env(ECO_REPORTS)/eco_moves.rpt w]
puts $log [format "%-48s %-28s %-28s %6s %6s %s" pin from to sinks polarity enables]
foreach move $clock_moves {
  lassign $move pin_name from_name to_name
  if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name]} {
    fail "cannot read pin name $pin_name"
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $term_name]
  set from [$block findNet $from_name]
  set to   [$block findNet $to_name]
  if {$iterm eq "NULL" || $from eq "NULL" || $to eq "NULL"} {
    fail "$pin_name: pin or net not found ($from_name, $to_name)"
    continue
  }
  set before $failures
  if {[string match "spare_g*" $inst_name] && ![string match "spare_g*_clock_gate" $inst_name]} {
    fail "$pin_name belongs to a spare cell other than a spare gate"
    continue
  }
  set present [$iterm getNet]
  if {$present eq "NULL" || [$present getName] ne $from_name} {
    fail "$pin_name is not on $from_name"
    continue
  }
  set to_driver [driver_of $to]
  if {$to_driver ne "" && [string match "spare_g*" [[$to_driver getInst] getName]]} {
    fail "$to_name is driven by a spare cell"
  }
  lassign [clock_path $from] from_inversions from_enables from_port
  lassign [clock_path $to]   to_inversions   to_enables   to_port
  if {$from_port eq "" || $from_port ne $to_port} {
    fail "$pin_name: $from_name and $to_name are not on one clock ($from_port, $to_port)"
  }
  if {$from_inversions % 2 != $to_inversions % 2} {
    fail "$pin_name: $from_name and $to_name differ in polarity"
  }
  if {$from_enables ne $to_enables} {
    fail "$pin_name: $from_name and $to_name lie below different gate enables ($from_enables, $to_enables)"
  }
  set sinks [expr {[sink_count $to] + 1}]
  if {$sinks >= 8} {
    fail "$pin_name: $to_name would have $sinks sinks"
  }
  if {$failures > $before} {
    continue
  }
  puts $log [format "%-48s %-28s %-28s %6d %6s %s" $pin_name $from_name $to_name $sinks \
    [expr {$to_inversions % 2 ? "inv" : "pos"}] [expr {[llength $to_enables] ? $to_enables : "free"}]]

  # Spare cells are held with dont_touch, which also bars a pin move
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $to
  $inst setDoNotTouch $held
  lappend touched $from_name $to_name
}

# =============================================================================
# Touched nets
# =============================================================================

# Every net whose pins changed is routed again from scratch
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $log "touched nets: [llength $touched]"
close $log

if {$failures > 0} {
  puts "ECO MOVES FAIL ($failures)"
  exit 1
}

set list [open $::env(ECO_TOUCHED) w]
puts $list [join $touched "\n"]
close $list
write_def $::env(ECO_PATCHED_DEF)
puts "ECO MOVES: [llength $clock_moves] pins moved, [llength $touched] nets touched"
