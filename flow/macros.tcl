# =============================================================================
# macros.tcl : SRAM placement, keep-outs and pin bands
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Macros
# =============================================================================

# Tables of a lane are found by the lane number in their path, the Thevenin
# banks by their unit's name
set segment_table {}
set voltage_table {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase "*thev*" $name]} {
    lappend banks $name
  } elseif {[regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
    if {[string match "*256x48*" [$master getName]]} {
      dict set segment_table $lane $name
    } else {
      dict set voltage_table $lane $name
    }
  } else {
    error "macro $name belongs to no lane and no Thevenin bank"
  }
}
set banks [lsort -dictionary $banks]

set core       [$block getCoreArea]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_x1    [expr {double([$core xMax]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set wide_master   [[$block findInst [lindex $banks 0]] getMaster]
set narrow_master [[$block findInst [lindex [dict values $voltage_table] 0]] getMaster]
set wide       [expr {double([$wide_master getWidth]) / $dbu}]
set narrow     [expr {double([$narrow_master getWidth]) / $dbu}]
set tall       [expr {double([$wide_master getHeight]) / $dbu}]
set halo       20.0
set east_strip 100.0

# A floorplan that sources this file may set these before it
if {![info exists west_strip]} {
  set west_strip 150.0
}
if {![info exists end_density]} {
  set end_density 50
}
set middle     [expr {round(($core_y0 + $core_y1) / 2 / $row_height) * $row_height}]

# Macros stand on the Metal2 track grid, which most of their pins follow:
# those measured from the west edge round up, those from the east edge down
proc track_up {x} {
  expr {ceil($x / 0.48 - 1e-6) * 0.48}
}
proc track_down {x} {
  expr {floor($x / 0.48 + 1e-6) * 0.48}
}
proc place_table {tables lane x y orientation} {
  if {[dict exists $tables $lane]} {
    place_macro -macro_name [dict get $tables $lane] -location [list $x $y] -orientation $orientation -exact
  }
}

# Macro rows along the north and south edges, pins facing the middle band:
# lanes 2 and 3 north, lanes 0 and 1 south, each lane's pair at the west end
set north_y  [expr {$core_y1 - $tall}]
set second_x [track_up [expr {$core_x0 + $wide + $halo}]]
set last_x   [track_down [expr {$core_x1 - $wide}]]
place_table $segment_table 2 $core_x0  $north_y R0
place_table $voltage_table 2 $second_x $north_y R0
place_table $segment_table 3 $last_x   $north_y R0
place_table $segment_table 0 $core_x0  $core_y0 MX
place_table $voltage_table 0 $second_x $core_y0 MX
place_table $segment_table 1 $last_x   $core_y0 MX

# Paired macros in the middle band stand a keep-out apart, back to back. The
# kit's layouts hold Metal2 within 0.03 um of their edges, so abutted macros
# break the Metal2 spacing rule along the whole seam.
set lower_y [expr {$middle - $halo / 2 - $tall}]
set upper_y [expr {$middle + $halo / 2}]

# Thevenin banks at the west end of the middle band
set bank_x [track_up [expr {$core_x0 + $west_strip}]]
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $lower_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank_x $upper_y] -orientation MX -exact

# Voltage tables of lanes 1 and 3 at the east end of the middle band
set east_x [track_down [expr {$core_x1 - $east_strip - $narrow}]]
place_table $voltage_table 1 $east_x $lower_y R0
place_table $voltage_table 3 $east_x $upper_y MX

# Macros inside the core and apart from each other
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps another"
    }
  }
  lappend boxes $box
}

# Every wire that passes a macro row turns at the macros' ends, so the ends
# keep twice the keep-out. With 20 um there the corners of the Thevenin banks
# and of lane 1's voltage table overflowed in global routing.
cut_rows -halo_width_x [expr {2 * $halo}] -halo_width_y $halo

# Wires into a macro's pins turn in front of its pin edge, so a band beyond
# the halo there, reaching a keep-out past both ends of the edge, takes no
# cells in global placement
set pin_band 15.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set pin_y0 [expr {[$box yMax] + round($halo * $dbu)}]
  } else {
    set pin_y0 [expr {[$box yMin] - round(($halo + $pin_band) * $dbu)}]
  }
  set pin_y1 [expr {$pin_y0 + round($pin_band * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - round($halo * $dbu)}] $pin_y0 \
    [expr {[$box xMax] + round($halo * $dbu)}] $pin_y1]
  $blockage setSoft
}

# Wires that pass a macro turn at its ends, and global routing overflowed by
# a track at the corners of the Thevenin banks wherever cells packed there.
# Beyond each end the cells are kept to half density, over the macro's height
# and its keep-outs.
set end_width 60.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {max([$core yMin], [$box yMin] - round(2 * $halo * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round(2 * $halo * $dbu))}]
  set west_x1 [expr {[$box xMin] - round(2 * $halo * $dbu)}]
  set west_x0 [expr {$west_x1 - round($end_width * $dbu)}]
  set east_x0 [expr {[$box xMax] + round(2 * $halo * $dbu)}]
  set east_x1 [expr {$east_x0 + round($end_width * $dbu)}]
  foreach {x0 x1} [list $west_x0 $west_x1 $east_x0 $east_x1] {
    set x0 [expr {max($x0, [$core xMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    if {$x1 - $x0 < round(10 * $dbu)} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $end_density
  }
}

# North pin channel between lane 2's tables and lane 3's segment table
set channel_x0 [expr {$second_x + $narrow + $halo}]
set channel_x1 [expr {$last_x - $halo}]
if {$channel_x1 - $channel_x0 < 60.0} {
  error "north pin channel is [expr {$channel_x1 - $channel_x0}] um wide"
}

