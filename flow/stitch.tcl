# =============================================================================
# stitch.tcl : scan chains stitched by location
# =============================================================================

set start_db $::env(FLOW_DIR)/placed.odb
source flow/setup.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

# =============================================================================
# Scan flops and their clock domains
# =============================================================================

# A flop's domain is the clock port that its clock pin traces back to, through
# clock gates, buffers and inverters
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
        set source [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Spare flops, named spare_g*, stay out of the chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match "spare_g*" [$inst getName]]} {
    continue
  }
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_cfg}} {
      error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
  }
}

# =============================================================================
# Synchronizers
# =============================================================================

# A first stage is followed at once by its second stage in the chain, so that
# its output feeds that one flop and nothing else, and no chain ends on it
set follower {}
foreach inst [$block getInsts] {
  if {![regexp {\.stage1\$_DFF} [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  dict set follower $inst [lindex $next 0]
}
set second_stages [dict values $follower]

# =============================================================================
# Order by location
# =============================================================================

# Flops are walked column by column, down one column and up the next, and the
# walk is cut into chains of equal length
set column_width 60.0
proc walk_order {insts column_width dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $dbu / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Chain k on clk_core for k below 7, chain 7 on clk_cfg
set chain_plan [list clk_core 7 0 clk_cfg 1 7]
set chains {}
foreach {clock count first_chain} $chain_plan {
  set members [dict get $flops $clock]
  set units {}
  foreach inst [walk_order $members $column_width $dbu] {
    if {$inst in $second_stages} {
      continue
    }
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }

  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set chain {}
    while {[llength $chain] < $length} {
      set room [expr {$length - [llength $chain]}]
      set index 0
      while {$index < [llength $units] && [llength [lindex $units $index]] > $room} {
        incr index
      }
      if {$index == [llength $units]} {
        error "chain [expr {$first_chain + $k}] cannot be filled to $length flops"
      }
      lappend chain {*}[lindex $units $index]
      set units [lreplace $units $index $index]
    }
    dict set chains [expr {$first_chain + $k}] [list $clock $chain]
  }
  if {[llength $units] > 0} {
    error "[llength $units] flops of $clock left out of the chains"
  }
}

# =============================================================================
# Stitching
# =============================================================================

set buffer_master [$db findMaster sg13g2_buf_2]

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

dict for {k entry} $chains {
  lassign $entry clock chain

  # Scan input through a buffer at its pin
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_$k"]
  [$in_buffer findITerm X] connect $previous
  place_near $in_buffer $scan_in

  # Each scan data input takes the output of the flop before it
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output loses its tie and is driven through a buffer at its pin
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set out_net  [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set old [$iterm getInst]
    $iterm disconnect
    set sources {}
    foreach input [$old getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sources [$input getNet]
      }
    }
    odb::dbInst_destroy $old
    foreach net $sources {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  place_near $out_buffer $scan_out
}

# =============================================================================
# Report
# =============================================================================

proc wire_length {chain dbu} {
  set length 0.0
  set last ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$last ne ""} {
      lassign $last x0 y0
      set length [expr {$length + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    }
    set last [list $x $y]
  }
  return $length
}

set report [open $reports/chains.rpt w]
puts $report [format "%-6s %-9s %7s %-12s %-13s %12s" chain clock flops input output "span (um)"]
dict for {k entry} $chains {
  lassign $entry clock chain
  puts $report [format "%-6d %-9s %7d %-12s %-13s %12.0f" $k $clock [llength $chain] \
    "scan_in\[$k\]" "scan_out\[$k\]" [wire_length $chain $dbu]]
}
dict for {k entry} $chains {
  lassign $entry clock chain
  puts $report ""
  puts $report "chain $k ($clock), scan_in\[$k\] first"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

dict for {k entry} $chains {
  lassign $entry clock chain
  puts "Chain $k: [llength $chain] flops on $clock"
}

write_db  $flow_dir/stitched.odb
write_def $flow_dir/stitched.def
