# =============================================================================
# revb150_sram_clock.tcl : SRAM clock pins on their capture flops' branch
# =============================================================================

# At 6.666 ns an SRAM read leaves 0.79 ns for the wire, the capture flop's
# setup and the skew between the macro's clock pin and that flop. The tree
# builder balances each macro on a delay chain of its own, which joins the
# capture flops' clock four to seven levels up. Each macro's clock pin is
# moved here onto the net of the clock gate above its capture flops, and one
# new buffer then drives just that gate and the macro. The macro's clock
# arrives ahead of the capture flops by the gate and its two leaf levels,
# which the read path gains and the macro's input hold gains too.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers on the macro's data outputs, through any repair buffers and
# inverters
proc capture_flops {macro} {
  set flops {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        error "[$macro getName]: [$inst getName] between the macro and its capture flops"
      }
    }
  }
  return [lsort -unique $flops]
}

# Clock gate above a flop, through the tree's buffers
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$flop getName]: no clock gate above it"
    }
    set inst [$driver getInst]
    if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Buffers left with nothing to drive, up to the first one that still drives
proc remove_dead_chain {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set branch 0
foreach macro $macros {
  set gates {}
  foreach flop [capture_flops $macro] {
    lappend gates [clock_gate $flop]
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] != 1} {
    error "[$macro getName]: capture flops under [llength $gates] clock gates"
  }
  set gate_clock [[lindex $gates 0] findITerm CLK]
  set macro_clock [$macro findITerm A_CLK]

  set old_net [$macro_clock getNet]
  $macro_clock disconnect
  $macro_clock connect [$gate_clock getNet]
  remove_dead_chain $old_net

  set pin_box [$macro_clock getBBox]
  set gate_box [[lindex $gates 0] getBBox]
  set x [expr {([$pin_box xMin] + [$gate_box xMin]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$gate_box yMin]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_pins [$macro getName]/A_CLK] \
    [get_pins [[lindex $gates 0] getName]/CLK]] -buffer_name sram_branch_$branch -net_name sram_branch_$branch \
    -location [list $x $y]
  puts [format "SRAM branch %d: %s with %s" $branch [$macro getName] [[lindex $gates 0] getName]]
  incr branch
}
detailed_placement

# Port registers
# In the grade's first sign-off the link-in registers behind one clock gate
# lay 0.28 ns after the clock's mean once routed, though the port step had
# estimated them 0.11 ns late at the tree. The port step therefore moves
# registers more than 0.05 ns late, not 0.12 ns.
set port_window 0.05
