# =============================================================================
# spares_by_kind.tcl : spare cover by kind, then held firm
# =============================================================================

# The spare stage covers tiles from the groups' centres, and a group's cells
# stand up to 9 um from its centre. A cell then lay 115.8 um (the grade's
# first layout) and 120.0 um (revision B, run r39) from the nearest spare
# flop, beyond the floorplan check's 115 um.
# Here every row tile is measured against the placed cells of each kind. A
# tile centre more than 108 um from a kind, the check's limit less the 7 um
# from a cell to its tile centre, gets a group, and the placement is
# legalized again.
set kind_limit 108.0

proc spares_by_kind {} {
  global block dbu
  set places {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_(\w+)$} [$inst getName] -> kind]} {
      if {[string match "tie_low*" $kind]} {
        set kind tie_low
      }
      set box [$inst getBBox]
      dict lappend places $kind [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $places
}

# A group's cells lie within 15 um of its centre, so only tiles farther
# than the limit less 15 um from every centre are measured by kind
proc far_tiles {limit} {
  global need
  set places [spares_by_kind]
  set centres [lmap key [group_centres] {tile_centre {*}[split $key ,]}]
  set far {}
  foreach key [lsort -dictionary [array names need]] {
    lassign [tile_centre {*}[split $key ,]] x y
    set nearest 1e9
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set nearest [expr {min($nearest, hypot($centre_x - $x, $centre_y - $y))}]
    }
    if {$nearest <= $limit - 15.0} {
      continue
    }
    dict for {kind cells} $places {
      set nearest 1e9
      foreach cell $cells {
        lassign $cell cell_x cell_y
        set nearest [expr {min($nearest, hypot($cell_x - $x, $cell_y - $y))}]
      }
      if {$nearest > $limit} {
        lappend far $key
        break
      }
    }
  }
  return $far
}

for {set round 1} {1} {incr round} {
  set far [far_tiles $kind_limit]
  puts "Spare cover by kind, round $round: [llength $far] tiles beyond $kind_limit um"
  if {[llength $far] == 0} {
    break
  }
  if {$round == 3} {
    error "[llength $far] tiles still beyond $kind_limit um of a spare kind after $round rounds"
  }

  # One group serves the far tiles around it
  set added {}
  foreach key $far {
    lassign [tile_centre {*}[split $key ,]] x y
    set served 0
    foreach centre $added {
      lassign $centre added_x added_y
      if {hypot($added_x - $x, $added_y - $y) < $kind_limit - 20.0} {
        set served 1
        break
      }
    }
    if {!$served} {
      make_group $group $key
      incr group
      lappend added [list $x $y]
    }
  }
  global_connect
  detailed_placement
  check_placement
}

# Spare groups held firm
# Left movable, the spares took part in every later legalization, and in
# revision A the setup repair after the clock tree then gave up its
# buffering and the route stage downsized 711 cells, which cost the
# reciprocal loop 0.32 ns. Held firm, they stay exactly where the spread
# check sees them.
foreach inst [$block getInsts] {
  if {[string match "spare_g*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
