# =============================================================================
# revb4l_floorplan.tcl : four-lane outline with revision B's pin order
# =============================================================================

source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# Revision A's RTL at four lanes, sized by revision A's floorplan rule (51%
# of the core left free by the ten macros, aspect 2:1), gives a core of
# 2302.08 x 1149.12 um and a die 1,201 um2 over the specification's die area.
# The core is three site columns narrower, so the base netlist stands at
# 51.1% either way. The numbers are fixed here, since the netlist loaded is
# revision B's and larger.
set core_width  2300.64
set core_height 1149.12
set margin_x    10.08
set margin_y    11.34
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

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

# Cells past the macro ends at 35% at most, as in revision B: half density
# overflowed global routing at the Thevenin banks' corners
set end_density 35
source flow/macros.tcl

# The legalizer keeps every cell out of a partial blockage, so a row piece
# that lies inside an end band, to within a site, can never hold one. Between the east
# pair and the core edge that is the whole strip, 337 um tall, and the spare
# cover asked for a group there that legalizing moved 140 um away.
set removed 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] >= 100} {
      continue
    }
    set band [$blockage getBBox]
    if {[$box xMin] > [$band xMin] - $site && [$box xMax] < [$band xMax] + $site &&
        [$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "Rows inside end bands: $removed removed"

# =============================================================================
# Pins
# =============================================================================

# The released pins, in revision B's order along each of its edges
source eco/revb4l_released_pins.tcl

# =============================================================================
# Scan flops and grid
# =============================================================================

source flow/scan.tcl
source flow/pdn.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source flow/regions.tcl

# Read-data flops held in front of their macros' pins, three rows deep.
# Regions 35 um deep took 184,000 um2 from the rest of the block and cost
# 0.10 ns of routed setup in a trial; at three rows each is about half full.
set capture_depth 11.34
source eco/revb4l_read_regions.tcl
