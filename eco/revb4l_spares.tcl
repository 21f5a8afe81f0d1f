# =============================================================================
# revb4l_spares.tcl : spare cover, then a spare clock gate per group
# =============================================================================

# Cover by kind and firm placement, as in revision B and the 150 MHz grade
source eco/spares_by_kind.tcl

# Each spare flop's clock pin drew about 6 uW on the workload while it held a
# tied input. Each group's two flops hang on a spare clock gate beside them,
# with its enable and test enable tied low, so only the gate's own clock pin
# toggles. A metal-only fix moves the enable to the group's high tie and
# starts a clock that the tree builder has balanced like any other gated
# branch. A gate shared by up to four groups drew less in the tree, but its
# branch of 180 um took a buffer, and the tree builder then hung it 0.3 to
# 0.5 ns early.
set gate_master [$db findMaster sg13g2_slgcp_1]
set low_master  [$db findMaster sg13g2_tielo]

set gate_count 0
foreach anchor [$block getInsts] {
  if {![regexp {^(spare_g\d+)_dffr$} [$anchor getName] -> prefix]} {
    continue
  }

  # The group's three ties hold 23 inputs already, so the gate's two tied
  # inputs get a fourth tie of their own
  set tie [odb::dbInst_create $block $low_master "${prefix}_tie_low3"]
  set low_net [odb::dbNet_create $block "${prefix}_low3"]
  [$tie findITerm L_LO] connect $low_net

  set gate [odb::dbInst_create $block $gate_master "${prefix}_clock_gate"]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GATE] connect $low_net
  [$gate findITerm SCE] connect $low_net
  set gated_net [odb::dbNet_create $block "${prefix}_gated_clock"]
  [$gate findITerm GCLK] connect $gated_net
  foreach kind {dffr dffrs} {
    set clock_pin [[$block findInst ${prefix}_$kind] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gated_net
  }

  # Gate and tie go beside the group's first flop; the legalizer makes room
  lassign [$anchor getLocation] x y
  set x [expr {$x + [[$anchor getMaster] getWidth]}]
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setOrient [$anchor getOrient]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set region [region_at {*}[$anchor getLocation]]
  if {$region ne ""} {
    $region addInst $gate
    $region addInst $tie
  }
  foreach object [list $tie $low_net $gate] {
    $object setDoNotTouch 1
  }
  incr gate_count
}

global_connect
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_(clock_gate|tie_low3)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "Spare clock gates: $gate_count"
