# =============================================================================
# capture_distance.tcl : SRAM read-data flops' distance from their pins
# =============================================================================

# Each read-data pin is followed through repair buffers and inverters, past
# antenna diodes, to its flop, and the Manhattan distance from the pin to the flop's data pin is
# reported, mean and largest for each macro.
read_db $::env(DISTANCE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set report [open $::env(DISTANCE_REPORT) w]
puts $report [format "%-48s %5s %9s %9s" macro flops "mean um" "max um"]
foreach macro [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]] {
  set distances {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [centre $iterm] pin_x pin_y
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lassign [centre $sink] x y
          lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        } else {
          error "[$macro getName]: [$inst getName] between a read pin and its flop"
        }
      }
    }
  }
  if {[llength $distances] == 0} {
    error "[$macro getName]: no read-data flop found"
  }
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  set max  [tcl::mathfunc::max {*}$distances]
  puts $report [format "%-48s %5d %9.1f %9.1f" [$macro getName] [llength $distances] $mean $max]
}
close $report
