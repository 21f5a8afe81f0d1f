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

source flow/macros.tcl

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
# The band starts above bank 1's pin band, which the link wires share as they
# turn round the bank's corners.
set pass_y0 [expr {$upper_y + $tall + $halo + $pin_band + $halo}]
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

source flow/regions.tcl
