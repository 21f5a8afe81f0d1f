# =============================================================================
# revb4l_read_regions.tcl : SRAM read-data flops held at their pins
# =============================================================================

# Each macro's read-data flops are kept in a region in front of its pin edge,
# beyond the keep-out and the pin band, over the macro's width. Sourced after
# the port regions, since the scan swap makes the flops anew.
#
# Global placement keeps the other cells out of such a region, so its depth is
# core area taken from the rest of the block. A floorplan that sources this
# file may set capture_depth (um) before it.
if {![info exists capture_depth]} {
  set capture_depth 35.0
}
set pin_gap [expr {round(($halo + $pin_band) * $dbu)}]
set depth   [expr {round($capture_depth * $dbu)}]

# Region names by lane and table, or by bank
set capture_names [dict create]
dict for {lane name} $segment_table {
  dict set capture_names $name "capture_lane${lane}_segment"
}
dict for {lane name} $voltage_table {
  dict set capture_names $name "capture_lane${lane}_voltage"
}
foreach name $banks {
  dict set capture_names $name "capture_bank[lsearch -exact $banks $name]"
}

# =============================================================================
# Regions and their flops
# =============================================================================

set core [$block getCoreArea]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_name [$macro getName]
  set box [$macro getBBox]

  # Pin edge from the read-data pins
  set edges {}
  set read_nets {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "$macro_name: read pin [[$iterm getMTerm] getName] has no shape"
    }
    set distances [list \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
      west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
    lappend edges [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    lappend read_nets [$iterm getNet]
  }
  if {[llength $read_nets] == 0} {
    error "$macro_name: no read pin connected, so no read-data flop found"
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "$macro_name: read pins on edges $edges, expected one"
  }

  # Box in front of that edge, beyond the keep-out and the pin band
  switch $edges {
    south {
      set area [list [$box xMin] [expr {[$box yMin] - $pin_gap - $depth}] [$box xMax] [expr {[$box yMin] - $pin_gap}]]
    }
    north {
      set area [list [$box xMin] [expr {[$box yMax] + $pin_gap}] [$box xMax] [expr {[$box yMax] + $pin_gap + $depth}]]
    }
    west {
      set area [list [expr {[$box xMin] - $pin_gap - $depth}] [$box yMin] [expr {[$box xMin] - $pin_gap}] [$box yMax]]
    }
    east {
      set area [list [expr {[$box xMax] + $pin_gap}] [$box yMin] [expr {[$box xMax] + $pin_gap + $depth}] [$box yMax]]
    }
  }
  lassign $area x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 - $x0 < $depth / 2 || $y1 - $y0 < $depth / 2} {
    error "$macro_name: capture region clipped by the core to [expr {($x1 - $x0) / double($dbu)}] x [expr {($y1 - $y0) / double($dbu)}] um"
  }

  # Flops behind the read pins, through any buffers and inverters
  set flops {}
  while {[llength $read_nets] > 0} {
    set net       [lindex $read_nets 0]
    set read_nets [lrange $read_nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend read_nets [[$inst getFirstOutput] getNet]
      } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        error "$macro_name: [$inst getName] between a read pin and its flop"
      }
    }
  }
  set flops [lsort -unique $flops]
  if {[llength $flops] == 0} {
    error "$macro_name: no read-data flop found"
  }

  if {![dict exists $capture_names $macro_name]} {
    error "$macro_name: no capture region name"
  }
  set region_name [dict get $capture_names $macro_name]
  set region [odb::dbRegion_create $block $region_name]
  if {$region eq "NULL"} {
    error "$macro_name: region $region_name exists already"
  }
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach flop $flops {
    if {[$flop getRegion] ne "NULL"} {
      error "$macro_name: flop [$flop getName] already in region [[$flop getRegion] getName]"
    }
    $region addInst $flop
  }
  puts [format "Capture region %s: %d flops, %s edge, %.1f x %.1f um" $region_name [llength $flops] $edges \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# The port regions' script has written the databases already, without these
write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
