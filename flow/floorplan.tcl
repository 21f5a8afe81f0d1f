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

# The outline is the released one, sized from the base netlist at 51%
# utilization and an aspect of 2.0. The chip keeps it and every pin, so a
# later netlist of revision A fills the same core.
set site_width   0.48
set row_height   3.78
set core_width   [expr {4231 * $site_width}]
set core_height  [expr {269 * $row_height}]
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

source flow/released_pins.tcl

# =============================================================================
# Scan flops and grid
# =============================================================================

source flow/scan.tcl
source flow/pdn.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source flow/regions.tcl
