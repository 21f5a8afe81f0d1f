# =============================================================================
# floorplan.tcl : outline, macros, pins, regions, grid and scan flops
# =============================================================================

source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# Standard-cell area with every flop counted as its scan equivalent, since the
# swap follows the floorplan
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[dict exists $scan_equivalent [$master getName]]} {
    set master [$db findMaster [dict get $scan_equivalent [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization  0.51
set aspect       2.0
set site_width   0.48
set row_height   3.78
set core_area    [expr {$macro_area + $cell_area / $utilization}]
set core_width   [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height  [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin_x     [expr {21 * $site_width}]
set margin_y     [expr {3 * $row_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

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

set core_x0    $margin_x
set core_y0    $margin_y
set core_x1    [expr {$margin_x + $core_width}]
set core_y1    [expr {$margin_y + $core_height}]
set wide_master   [[$block findInst [lindex $banks 0]] getMaster]
set narrow_master [[$block findInst [lindex [dict values $voltage_table] 0]] getMaster]
set wide       [expr {double([$wide_master getWidth]) / $dbu}]
set narrow     [expr {double([$narrow_master getWidth]) / $dbu}]
set tall       [expr {double([$wide_master getHeight]) / $dbu}]
set halo       20.0
set west_strip 150.0
set east_strip 100.0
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

cut_rows -halo_width_x $halo -halo_width_y $halo

# Wires into a macro's pins turn in front of its pin edge, so a band beyond
# the halo there takes no cells in global placement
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
  set blockage [odb::dbBlockage_create $block [$box xMin] $pin_y0 [$box xMax] $pin_y1]
  $blockage setSoft
}

# North pin channel between lane 2's tables and lane 3's segment table
set channel_x0 [expr {$second_x + $narrow + $halo}]
set channel_x1 [expr {$last_x - $halo}]
if {$channel_x1 - $channel_x0 < 60.0} {
  error "north pin channel is [expr {$channel_x1 - $channel_x0}] um wide"
}

# =============================================================================
# Pins
# =============================================================================

set west_pins  {}
set east_pins  {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(lin_|lout_|pt_in)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^pt_out} $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}

# Edges behind the macro rows take no pins
set row_span [expr {$tall + $halo}]
exclude_io_pin_region -region left:0-[expr {$core_y0 + $row_span}]
exclude_io_pin_region -region left:[expr {$core_y1 - $row_span}]-$die_height
exclude_io_pin_region -region right:0-[expr {$core_y0 + $row_span}]
exclude_io_pin_region -region right:[expr {$core_y1 - $row_span}]-$die_height

set clock_x [expr {($channel_x0 + $channel_x1) / 2}]
set_io_pin_constraint -pin_names {clk_core clk_cfg} -region top:[expr {$clock_x - 10}]-[expr {$clock_x + 10}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $north_pins {^clk_}] \
  -region top:[expr {$channel_x0 + 5}]-[expr {$channel_x1 - 5}]
# The pass-through bus enters above the Thevenin banks and crosses the die in
# a band clear of every macro, where it has Metal3 as well as Metal5. Across a
# macro it had Metal5 alone, beside the grid's stripes, and overflowed there.
set pass_y0 [expr {$upper_y + $tall + $halo}]
set pass_y1 [expr {$north_y - $halo}]
set pass_in [lsort -dictionary [lsearch -all -inline $west_pins {pt_in*}]]
set links   [lsearch -all -inline -not $west_pins {pt_in*}]
set_io_pin_constraint -pin_names $pass_in -region left:$pass_y0-$pass_y1
set_io_pin_constraint -pin_names $links   -region left:[expr {$core_y0 + $row_span}]-$pass_y0
set_io_pin_constraint -pin_names $east_pins -region right:$pass_y0-$pass_y1

# Pass-through bus in bit order, each output level with its input
set mirrored {}
foreach pin $pass_in {
  lappend mirrored $pin [string map {pt_in pt_out} $pin]
}
set_io_pin_constraint -pin_names $pass_in -group -order
set_io_pin_constraint -mirrored_pins $mirrored

# Each link's pins side by side, valid and ready next to the data
set_io_pin_constraint -group -order -pin_names [concat {lin_ready lin_valid lin_first} \
  [lsort -dictionary [lsearch -all -inline $west_pins {lin_topo*}]] \
  [lsort -dictionary [lsearch -all -inline $west_pins {lin_data*}]]]
set_io_pin_constraint -group -order -pin_names [concat {lout_ready lout_valid lout_first} \
  [lsort -dictionary [lsearch -all -inline $west_pins {lout_nconv*}]] \
  [lsort -dictionary [lsearch -all -inline $west_pins {lout_data*}]]]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10

# =============================================================================
# Scan flops and grid
# =============================================================================

source flow/scan.tcl
source flow/pdn.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# =============================================================================
# Regions
# =============================================================================

# Port registers stay near their pins: the link units and the first
# pass-through stage in the west strip, the second stage in the east strip.
# Regions are set after the scan swap, which makes the flops anew.
proc add_region {block name box patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "Region $name: $count cells"
}

set band_y0 [expr {$core_y0 + $tall + $halo}]
set band_y1 [expr {$core_y1 - $tall - $halo}]
add_region $block west [list $core_x0 $band_y0 [expr {$bank_x - $halo}] $band_y1] \
  {u_link_rx.* u_link_tx.* u_passthru.stage1*}
add_region $block east [list [expr {$east_x + $narrow + $halo}] $band_y0 $core_x1 $band_y1] \
  {u_passthru.pt_out*}

# =============================================================================
# Utilization and databases
# =============================================================================

lassign [cell_utilization $block] cell_area macro_area core_area utilization
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $utilization]

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
