# =============================================================================
# spares.tcl : spare gate groups for metal-only fixes
# =============================================================================

set start_db $::env(FLOW_DIR)/stitched.odb
source flow/setup.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

# =============================================================================
# Group contents
# =============================================================================

# One cell of each kind. Tie cells keep to the fanout limit of 8, so four of
# them hold the 23 low inputs and the three high ones of a group.
set group_cells {
  inv    sg13g2_inv_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  aoi21  sg13g2_a21oi_1
  oai21  sg13g2_o21ai_1
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  buf    sg13g2_buf_2
  dffr   sg13g2_sdfrbpq_1
  dffrs  sg13g2_sdfbbp_1
}
set tie_low_cells 3
set tie_fanout    8
set high_pins     {RESET_B SET_B}

# =============================================================================
# Spread: tiles of the rows and the radius each one needs
# =============================================================================

# The rows are cut into 10 um tiles. Every tile that rows cover must lie
# within 100 um of a group centre, and tiles within 20 um of a register of
# the lanes' arithmetic, the sequencer or the register port within 95 um,
# where late fixes are most likely. The radii are set by the area budget of
# about 2% of the cell area; the specification derives them.
set tile          10.0
set radius        100.0
set dense_radius  95.0
set dense_margin  20.0
set dense_units   {
  {^g_lane\\?\[\d+\\?\]\.u_lane\.(u_mac_a|u_mac_b|u_recip)\.}
  {^u_seq\.}
  {^u_cfg_(front|back)\.}
}

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil([$core dx] / double($dbu) / $tile))}]
set lines   [expr {int(ceil([$core dy] / double($dbu) / $tile))}]

proc tile_of {x y} {
  global core_x0 core_y0 tile
  return [list [expr {int(($x - $core_x0) / $tile)}] [expr {int(($y - $core_y0) / $tile)}]]
}

proc tile_centre {column line} {
  global core_x0 core_y0 tile
  return [list [expr {$core_x0 + ($column + 0.5) * $tile}] [expr {$core_y0 + ($line + 0.5) * $tile}]]
}

# Row tiles
array set need {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set first [lindex [tile_of [expr {[$box xMin] / double($dbu)}] $y] 0]
  set last  [lindex [tile_of [expr {([$box xMax] - 1) / double($dbu)}] $y] 0]
  set line  [lindex [tile_of 0 $y] 1]
  for {set column $first} {$column <= $last} {incr column} {
    set need($column,$line) $radius
  }
}

# Dense tiles around the registers of the dense units
set dense_registers 0
set reach [expr {int(ceil($dense_margin / $tile))}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dense 0
  foreach pattern $dense_units {
    if {[regexp $pattern $name]} {
      set dense 1
      break
    }
  }
  if {!$dense || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  incr dense_registers
  lassign [$inst getLocation] x y
  lassign [tile_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] column line
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      if {[info exists need([expr {$column + $i}],[expr {$line + $j}])]} {
        set need([expr {$column + $i}],[expr {$line + $j}]) $dense_radius
      }
    }
  }
}
if {$dense_registers == 0} {
  error "no register of the dense units found"
}

# =============================================================================
# Group centres
# =============================================================================

# Groups sit on a hexagonal lattice whose spacing covers the normal radius,
# each point moved to the nearest row tile. Tiles that the lattice leaves
# uncovered, at macro edges and in the dense tiles, get a group each, taken
# from west to east. Of the lattice's phases on a 20 um grid, the one with
# the fewest groups is kept.
proc reach_of {distance} {
  global tile
  return [expr {int(ceil($distance / $tile))}]
}

proc gain {candidate} {
  global need covered tile radius
  lassign [split $candidate ,] column line
  set reach [reach_of $radius]
  set count 0
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set key [expr {$column + $i}],[expr {$line + $j}]
      if {[info exists need($key)] && ![info exists covered($key)] && hypot($i * $tile, $j * $tile) <= $need($key)} {
        incr count
      }
    }
  }
  return $count
}

proc cover {candidate {slack 0.0}} {
  global need covered tile radius
  lassign [split $candidate ,] column line
  set reach [reach_of [expr {$radius + $slack}]]
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set key [expr {$column + $i}],[expr {$line + $j}]
      if {[info exists need($key)] && hypot($i * $tile, $j * $tile) <= $need($key) + $slack} {
        set covered($key) 1
      }
    }
  }
}

proc nearest_row_tile {x y} {
  global need tile
  lassign [tile_of $x $y] column line
  set reach [reach_of 40.0]
  set best ""
  set best_distance 1e9
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set distance [expr {hypot($i, $j)}]
      if {[info exists need([expr {$column + $i}],[expr {$line + $j}])] && $distance < $best_distance} {
        set best [expr {$column + $i}],[expr {$line + $j}]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Tiles left uncovered get a group each, from west to east, at the row tile
# within reach that covers the most uncovered tiles
proc repair_cover {} {
  global need covered tile tile_order
  set centres {}
  foreach tile_index $tile_order {
    lassign $tile_index column line
    if {[info exists covered($column,$line)]} {
      continue
    }
    set reach [reach_of $need($column,$line)]
    set best ""
    set best_gain 0
    for {set i -$reach} {$i <= $reach} {incr i} {
      for {set j -$reach} {$j <= $reach} {incr j} {
        set key [expr {$column + $i}],[expr {$line + $j}]
        if {![info exists need($key)] || hypot($i * $tile, $j * $tile) > $need($column,$line)} {
          continue
        }
        set candidate_gain [gain $key]
        if {$candidate_gain > $best_gain} {
          set best $key
          set best_gain $candidate_gain
        }
      }
    }
    lappend centres $best
    cover $best
  }
  return $centres
}

proc place_groups {phase_x phase_y} {
  global need covered tile radius core_x0 core_y0 columns lines
  array unset covered
  set pitch_x [expr {sqrt(3.0) * $radius}]
  set pitch_y [expr {1.5 * $radius}]
  set width  [expr {$columns * $tile}]
  set height [expr {$lines * $tile}]

  set centres {}
  set lattice_row 0
  for {set y [expr {$core_y0 + $phase_y - $pitch_y}]} {$y < $core_y0 + $height + $pitch_y} {set y [expr {$y + $pitch_y}]} {
    set shift [expr {$lattice_row % 2 ? $pitch_x / 2 : 0.0}]
    for {set x [expr {$core_x0 + $phase_x + $shift - $pitch_x}]} {$x < $core_x0 + $width + $pitch_x} {set x [expr {$x + $pitch_x}]} {
      set key [nearest_row_tile $x $y]
      if {$key ne "" && $key ni $centres} {
        lappend centres $key
        cover $key
      }
    }
    incr lattice_row
  }

  return [concat $centres [repair_cover]]
}

set tile_order [lsort -integer -index 0 [lsort -integer -index 1 [lmap key [array names need] {split $key ,}]]]
set centres {}
for {set phase_x 0} {$phase_x < sqrt(3.0) * $radius} {incr phase_x 20} {
  for {set phase_y 0} {$phase_y < 1.5 * $radius} {incr phase_y 20} {
    set candidate [place_groups $phase_x $phase_y]
    if {[llength $centres] == 0 || [llength $candidate] < [llength $centres]} {
      set centres $candidate
      set best_phase [list $phase_x $phase_y]
    }
  }
}
array unset covered
foreach key $centres {
  cover $key
}
puts "Spare lattice: phase $best_phase um, [llength $centres] groups"

# =============================================================================
# Groups
# =============================================================================

set clock_net [[$block findBTerm clk_core] getNet]
set low_master  [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

# A group's cells go in four neighbouring rows, about 17 um wide: one flop
# in each of the first two, gates and ties in the other two. The legalizer
# then makes room among the logic.
proc row_holding {x y} {
  global block dbu
  set slack [expr {10 * $dbu}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x + $slack && $x - $slack < [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc place_in_row {row insts x} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + $site * round(($x - $width / 2 - [$box xMin]) / double($site))}]
  set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
  foreach inst $insts {
    $inst setLocation $left [$box yMin]
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
}

# Groups keep a row's height apart, so that each stays where it is put
proc place_group {row_sets x y} {
  global dbu group_boxes
  set height [expr {round(3.78 * $dbu)}]
  set width 0
  foreach insts $row_sets {
    set row_width 0
    foreach inst $insts {
      incr row_width [[$inst getMaster] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  # Where every row offset meets another group, the group moves east or west
  # by its own width and a row height at a time
  set step [expr {$width + $height}]
  foreach shift {0 -1 1 -2 2} {
    set x_try [expr {$x + $shift * $step}]
    foreach first {-1 -2 0 -3 1 -4 2 -5 3 -6 4} {
      set rows {}
      for {set k 0} {$k < [llength $row_sets]} {incr k} {
        lappend rows [row_holding $x_try [expr {$y + ($first + $k) * $height}]]
      }
      if {"" in $rows} {
        continue
      }
      set low    [tcl::mathfunc::max {*}[lmap row $rows {expr {[[$row getBBox] xMin] + $width / 2}}]]
      set high   [tcl::mathfunc::min {*}[lmap row $rows {expr {[[$row getBBox] xMax] - $width / 2}}]]
      set centre [expr {min(max($x_try, $low), $high)}]
      set bottom [[[lindex $rows 0] getBBox] yMin]
      set top    [expr {$bottom + [llength $rows] * $height}]
      set clear  [expr {$low <= $high}]
      foreach taken $group_boxes {
        lassign $taken x0 y0 x1 y1
        if {$centre - $width / 2 < $x1 && $x0 < $centre + $width / 2 && $bottom < $y1 && $y0 < $top} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      foreach row $rows insts $row_sets {
        place_in_row $row $insts $centre
      }
      lappend group_boxes [list [expr {$centre - $width / 2 - $height}] [expr {$bottom - $height}] \
        [expr {$centre + $width / 2 + $height}] [expr {$top + $height}]]
      return
    }
  }
  error "no four rows hold spare group $row_sets at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

# Groups inside a port region join it, or the legalizer would push them out
proc region_at {x y} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# The logic is legalized first, so that only the cells under a group move
detailed_placement

set group 0
set spare_area 0.0
set group_boxes {}
proc make_group {group key} {
  global block db dbu group_cells tie_low_cells tie_fanout high_pins clock_net low_master high_master spare_area
  set prefix [format "spare_g%02d" $group]
  lassign [split $key ,] column line
  lassign [tile_centre $column $line] cx cy

  # Ties
  set lows {}
  for {set k 0} {$k < $tie_low_cells} {incr k} {
    set tie [odb::dbInst_create $block $low_master "${prefix}_tie_low$k"]
    set net [odb::dbNet_create $block "${prefix}_low$k"]
    [$tie findITerm L_LO] connect $net
    lappend lows [list $tie $net 0]
  }
  set high_tie [odb::dbInst_create $block $high_master "${prefix}_tie_high"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  [$high_tie findITerm L_HI] connect $high_net

  # Cells, inputs tied, outputs open
  set gates {}
  set flops {}
  foreach {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin in $high_pins} {
        $iterm connect $high_net
      } else {
        set chosen 0
        foreach entry $lows {
          if {[lindex $entry 2] < $tie_fanout} {
            break
          }
          incr chosen
        }
        if {$chosen == [llength $lows]} {
          error "$prefix has more low inputs than its ties can hold"
        }
        lassign [lindex $lows $chosen] tie net load
        $iterm connect $net
        lset lows $chosen 2 [expr {$load + 1}]
      }
    }
    if {[string match "sg13g2_s*df*" $master_name]} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }

  # Gates, ties and their nets stay as they are; flops stay free, so that the
  # tree builder can hang them on the clock
  set ties [concat [lmap entry $lows {lindex $entry 0}] [list $high_tie]]
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }
  foreach net [concat [lmap entry $lows {lindex $entry 1}] [list $high_net]] {
    $net setDoNotTouch 1
  }

  set x [expr {round($cx * $dbu)}]
  set y [expr {round($cy * $dbu)}]
  set by_kind {}
  foreach inst [concat $gates $ties] {
    dict set by_kind [string range [$inst getName] [string length $prefix]+1 end] $inst
  }
  place_group [list \
    [list [lindex $flops 0]] \
    [list [lindex $flops 1]] \
    [dict values [dict filter $by_kind key inv nand2 nor2 aoi21 oai21 buf tie_high]] \
    [dict values [dict filter $by_kind key mux2 xor2 tie_low*]]] $x $y
  lassign [[lindex $flops 0] getLocation] placed_x placed_y
  set region [region_at $placed_x $placed_y]
  if {$region ne ""} {
    foreach inst [concat $gates $ties $flops] {
      $region addInst $inst
    }
  }

  foreach inst [concat $gates $ties $flops] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}


foreach key $centres {
  make_group $group $key
  incr group
}

# Legalizing moves some groups, mostly in the port regions and at macro
# edges. A tile more than 10 um beyond its radius from every legalized group
# gets a group of its own, and the placement is legalized again. A tile in a
# narrow gap between macros can lose its new group to legalizing more than
# once, so up to six rounds are allowed.
proc group_centres {} {
  global block dbu
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend sums $prefix [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centres {}
  dict for {prefix values} $sums {
    set x 0.0
    set y 0.0
    foreach {cell_x cell_y} $values {
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
    }
    set count [expr {[llength $values] / 2}]
    lappend centres [join [tile_of [expr {$x / $count}] [expr {$y / $count}]] ,]
  }
  return $centres
}

set placement_slack 10.0
global_connect
for {set round 1} {1} {incr round} {
  detailed_placement
  array unset covered
  foreach key [group_centres] {
    cover $key $placement_slack
  }
  set extra [repair_cover]
  puts "Spare round $round: [llength $extra] groups added $extra"
  if {[llength $extra] == 0} {
    break
  }
  if {$round == 6} {
    error "[llength $extra] spare groups still needed after $round rounds"
  }
  foreach key $extra {
    make_group $group $key
    incr group
  }
  global_connect
}
check_placement

# Edits of one level to the placed spares
if {[info exists ::env(SPARES_HOOK)] && $::env(SPARES_HOOK) ne ""} {
  source $::env(SPARES_HOOK)
}

# =============================================================================
# Report
# =============================================================================

# Largest distance from a row tile to the nearest group centre
set placed [lmap key [group_centres] {tile_centre {*}[split $key ,]}]
set worst(normal) 0.0
set worst(dense) 0.0
foreach key [array names need] {
  lassign [tile_centre {*}[split $key ,]] tile_x tile_y
  set nearest 1e9
  foreach centre $placed {
    lassign $centre x y
    set nearest [expr {min($nearest, hypot($x - $tile_x, $y - $tile_y))}]
  }
  set class [expr {$need($key) < $radius ? "dense" : "normal"}]
  set worst($class) [expr {max($worst($class), $nearest)}]
}

# Utilization on the specification's basis: cells without taps and fill
lassign [cell_utilization $block] cell_area macro_area core_area utilization
set base_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match "*_tap*" [$master getName]] ||
      [string match "spare_g*" [$inst getName]]} {
    continue
  }
  set base_area [expr {$base_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set base_utilization [expr {100.0 * $base_area / ($core_area - $macro_area)}]
set utilization [expr {100.0 * ($base_area + $spare_area) / ($core_area - $macro_area)}]
set dense_tiles [llength [lsearch -all -exact [lmap {key value} [array get need] {set value}] $dense_radius]]
set report [open $reports/spares.rpt w]
puts $report [format "groups                     %8d" $group]
set spare_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_g*]]
puts $report [format "cells                      %8d" $spare_cells]
puts $report [format "spare area                 %8.0f um2" $spare_area]
puts $report [format "share of cell area         %8.2f %%" [expr {100.0 * $spare_area / $base_area}]]
puts $report [format "utilization without spares %8.1f %%" $base_utilization]
puts $report [format "utilization with spares    %8.1f %%" $utilization]
puts $report [format "row tiles                  %8d" [array size need]]
puts $report [format "dense row tiles            %8d" $dense_tiles]
puts $report [format "farthest dense tile        %8.1f um (radius %.0f)" $worst(dense) $dense_radius]
puts $report [format "farthest other tile        %8.1f um (radius %.0f)" $worst(normal) $radius]
puts $report ""
puts $report [format "%-10s %9s %9s" group "x (um)" "y (um)"]
set index 0
foreach centre $placed {
  lassign $centre x y
  puts $report [format "spare_g%02d  %9.1f %9.1f" $index $x $y]
  incr index
}
close $report
puts "Spares: $group groups, [format %.0f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $base_area}]] % of cell area"

write_db  $flow_dir/spared.odb
write_def $flow_dir/spared.def
