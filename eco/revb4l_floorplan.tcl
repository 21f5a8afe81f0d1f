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

# Sides, bands and groups as in revision A
source flow/pins.tcl

# =============================================================================
# Revision B's pin order
# =============================================================================

# The placer orders the pins by this netlist's wires. On the west and east
# edges, whose pins are all on Metal3, the places are kept and handed out
# again in revision B's order along the edge. Revision B's north pins pair
# up on Metal2 and Metal4 at one x, so their order holds only with the same
# pairs: the north edge takes revision B's pins as they are, shifted along
# the edge so that the clocks stand in the middle of this channel.
proc edge_of {x y width height} {
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {[dict get $distances $nearest] > 2000} {
    error "pin at ($x, $y) lies on no edge"
  }
  return $nearest
}

# Pins of revision B's final layout by edge, from its DEF
set frozen [open $::env(FROZEN_DEF) r]
set frozen_text [read $frozen]
close $frozen
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $frozen_text -> frozen_width frozen_height
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $frozen_text -> frozen_pins
set frozen_order [dict create]
foreach {match name body} [regexp -all -inline {\n\s*- (\S+) \+ NET \S+([^;]*;)} $frozen_pins] {
  if {[string match "*SPECIAL*" $body]} {
    continue
  }
  if {![regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $body -> x y]} {
    error "revision B's pin $name is not placed"
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer dx0 dy0 dx1 dy1]} {
    error "revision B's pin $name has no shape"
  }
  set edge [edge_of $x $y $frozen_width $frozen_height]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend frozen_order $edge [list $name $along]
  dict set frozen_shape $name [list $x $layer $dx0 $dy0 $dx1 $dy1]
}

# This layout's places by edge, each with its layer and box
set width_dbu  [expr {round($die_width * $dbu)}]
set height_dbu [expr {round($die_height * $dbu)}]
set places [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge  [edge_of $x $y $width_dbu $height_dbu]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend places $edge [list $along [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each name of the west and east edges takes that edge's place of the same
# rank
set assigned [dict create]
foreach edge {west east} {
  set names [lmap entry [lsort -integer -index 1 [dict get $frozen_order $edge]] {lindex $entry 0}]
  if {![dict exists $places $edge]} {
    error "no pin placed on the $edge edge, where revision B has [llength $names]"
  }
  set slots [lsort -integer -index 0 [dict get $places $edge]]
  if {[llength $slots] != [llength $names]} {
    error "[llength $slots] pins on the $edge edge, where revision B has [llength $names]"
  }
  foreach name $names slot $slots {
    dict set assigned $name [lrange $slot 1 end]
  }
}
# North pins shifted by a whole number of Metal2 tracks
set shift [expr {round((($channel_x0 + $channel_x1) / 2 * $dbu - [lindex [dict get $frozen_shape clk_core] 0]) / 480.0) * 480}]
set north [dict get $frozen_order north]
if {[llength $north] != [llength [dict get $places north]]} {
  error "[llength [dict get $places north]] pins on the north edge, where revision B has [llength $north]"
}
foreach entry $north {
  set name [lindex $entry 0]
  lassign [dict get $frozen_shape $name] x layer dx0 dy0 dx1 dy1
  set x [expr {$x + $shift}]
  if {$x < ($channel_x0 + 5) * $dbu || $x > ($channel_x1 - 5) * $dbu} {
    error "north pin $name shifted to [expr {$x / double($dbu)}] um, outside the channel"
  }
  set y [expr {$height_dbu - $dy1}]
  dict set assigned $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
}
if {[dict exists $frozen_order south] || [dict exists $places south]} {
  error "pins on the south edge"
}

set ports 0
foreach edge [dict keys $places] {
  incr ports [llength [dict get $places $edge]]
}
if {[dict size $assigned] != $ports} {
  error "revision B has [dict size $assigned] signal pins, this netlist $ports ports"
}

set tech [$db getTech]
foreach name [dict keys $assigned] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "revision B's pin $name is no port here"
  }
  lassign [dict get $assigned $name] layer x0 y0 x1 y1
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
puts "Pin order: [dict size $assigned] pins in revision B's order, north pins shifted by [expr {$shift / double($dbu)}] um"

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
