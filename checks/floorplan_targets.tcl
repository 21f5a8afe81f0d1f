# =============================================================================
# floorplan_targets.tcl : placed design against floorplan and scan targets
# =============================================================================

# Usage: make check-floorplan, make check-spares
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, CHECK_DEF, CHECK_FLOW (flow scripts),
# CHECK_UTIL_MIN and CHECK_UTIL_MAX (percent), and for a layout with spares
# CHECK_SPARES=1 and CHECK_SPARE_DISTANCE (um). A layout after placement names
# the placed layout that it grew from in CHECK_PLACED_DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# =============================================================================
# Outline
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {$ratio < 1.8 || $ratio > 2.2} {
  fail [format "outline %.1f x %.1f um is not about 2:1 with the long side east-west" [um [$die dx]] [um [$die dy]]]
} else {
  pass [format "outline %.1f x %.1f um, ratio %.2f" [um [$die dx]] [um [$die dy]] $ratio]
}

# =============================================================================
# Utilization: standard-cell area over the core left free by macros
# =============================================================================

set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set flops      0
set scan_flops 0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [string match "*_tap*" [$master getName]]} {
    continue
  }
  if {[string match "spare_g*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
    if {[regexp {^sg13g2_sdf} $name]} {
      incr scan_flops
    }
  }
}
# The utilization target holds at placement. The tree and the repairs of a
# later layout add cells to it, so such a layout is measured on the placed
# layout that it grew from, read as text: cells by master, spares by name.
set basis "this layout"
if {[info exists ::env(CHECK_PLACED_DEF)] && $::env(CHECK_PLACED_DEF) ne ""} {
  set basis $::env(CHECK_PLACED_DEF)
  set cell_area  0.0
  set spare_area 0.0
  set placed_cells 0
  set in_components 0
  set file [open $basis r]
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {!$in_components || ![regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "placed layout $basis: unknown master $master_name"
      continue
    }
    if {[$master isBlock] || [$master isFiller] || [string match "*_tap*" $master_name]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match "spare_g*" $name]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    incr placed_cells
  }
  close $file
  if {$placed_cells == 0} {
    fail "placed layout $basis holds no cells"
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set with_spares [expr {100.0 * ($cell_area + $spare_area) / ($core_area - $macro_area)}]
if {$utilization < $::env(CHECK_UTIL_MIN) || $utilization > $::env(CHECK_UTIL_MAX)} {
  fail [format "utilization %.1f%% outside %s%% to %s%%" $utilization $::env(CHECK_UTIL_MIN) $::env(CHECK_UTIL_MAX)]
} else {
  pass [format "utilization %.1f%% without spares, %.1f%% with them (cells %.0f um2, spares %.0f um2, core %.0f um2, macros %.0f um2, of %s)" \
    $utilization $with_spares $cell_area $spare_area $core_area $macro_area $basis]
}

# =============================================================================
# Macros: rows, orientation, keep-outs
# =============================================================================

# A macro's pins are on its bottom edge in R0, so a macro in the north row or
# the lower one of a back-to-back pair is R0, and the others are MX
set halo 20.0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  set partner_above 0
  set partner_below 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]} {
      if {[$obox yMin] == [$box yMax]} {
        set partner_above 1
      }
      if {[$obox yMax] == [$box yMin]} {
        set partner_below 1
      }
    }
  }
  if {[$box yMax] == [$core yMax] || $partner_above} {
    set expected R0
  } elseif {[$box yMin] == [$core yMin] || $partner_below} {
    set expected MX
  } else {
    # A middle-band macro without its partner faces the logic either way
    pass "macro $name $orientation, alone in the middle band"
    continue
  }
  if {$orientation ne $expected} {
    fail "macro $name is $orientation, its pins must face the logic ($expected)"
  } else {
    pass "macro $name $orientation"
  }
}

# Macros that do not abut keep a channel for the grid
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] >= 0} {
      continue
    }
    set obox [$other getBBox]
    set gap_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
    set gap_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < 0} {
      fail "macros [$inst getName] and [$other getName] overlap"
    } elseif {$gap > 0 && $gap < $halo} {
      fail [format "macros %s and %s are %.1f um apart, under the %.0f um keep-out" [$inst getName] [$other getName] $gap $halo]
    }
  }
}

# Rows stop a keep-out short of every macro, so no cell can be placed there
set intruders 0
set keepout [expr {round($halo * $dbu) - 1}]
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$rbox xMax] > [$box xMin] - $keepout && [$rbox xMin] < [$box xMax] + $keepout &&
        [$rbox yMax] > [$box yMin] - $keepout && [$rbox yMin] < [$box yMax] + $keepout} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders rows reach into a macro keep-out of [format %.0f $halo] um"
} else {
  pass "rows keep [format %.0f $halo] um from every macro"
}

# North pin channel
set north_row {}
foreach inst $macros {
  if {[[$inst getBBox] yMax] == [$core yMax]} {
    lappend north_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
lappend north_row [list [$core xMin] [$core xMin]] [list [$core xMax] [$core xMax]]
set north_row [lsort -integer -index 0 $north_row]
set widest 0.0
for {set i 1} {$i < [llength $north_row]} {incr i} {
  set gap [um [expr {[lindex $north_row $i 0] - [lindex $north_row [expr {$i - 1}] 1]}]]
  set widest [expr {max($widest, $gap)}]
}
if {$widest < 60.0} {
  fail [format "north pin channel %.1f um, under 60 um" $widest]
} else {
  pass [format "north pin channel %.1f um" $widest]
}

# =============================================================================
# Pins by side and layer
# =============================================================================

set sides {
  {^(lin_|lout_|pt_in)}                              west
  {^pt_out}                                          east
  {^(cfg_|clk_|rst_|scan_|test_mode)}                north
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match "VDD*" $name] || [string match "VSS*" $name]} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the floorplan targets"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "port $name pin on $layer"
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create \
        west  [expr {$cx - [$die xMin]}] \
        east  [expr {[$die xMax] - $cx}] \
        north [expr {[$die yMax] - $cy}] \
        south [expr {$cy - [$die yMin]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {$side ne $expected} {
        fail "port $name on the $side edge, expected $expected"
        incr misplaced
      }
    }
  }
}
if {$checked == 0} {
  fail "no placed port pins"
} elseif {$misplaced == 0} {
  pass "$checked port pins on their sides"
}

# =============================================================================
# Grid and routing layers
# =============================================================================

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || $layer eq ""} {
        continue
      }
      set name [$layer getName]
      if {[$box isVia]} {
        continue
      }
      if {$name ni {Metal1 Metal5 TopMetal1}} {
        fail "supply net [$net getName] has a wire on $name"
        break
      }
    }
  }
}
foreach name {Metal1 Metal5 TopMetal1} {
  set found 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $name} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    fail "the grid has no wire on $name"
  }
}
pass "grid layers checked"

# Flow settings: signals route on Metal5 at the highest
set top_layers {}
foreach path $::env(CHECK_FLOW) {
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      lappend top_layers $high
    }
  }
  close $handle
}
if {[llength $top_layers] == 0} {
  fail "no set_routing_layers -signal in the flow scripts"
}
foreach high $top_layers {
  if {$high ne "Metal5"} {
    fail "flow routes signals up to $high"
  } else {
    pass "flow routes signals up to Metal5"
  }
}

# =============================================================================
# Scan
# =============================================================================

if {$flops == 0 || $scan_flops != $flops} {
  fail "$scan_flops of $flops flops are scan flops"
} else {
  pass "$flops flops, all scan flops"
}
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "port $port missing"
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "port $port missing"
    }
  }
}

# =============================================================================
# Spare groups
# =============================================================================

# Every standard cell must lie within CHECK_SPARE_DISTANCE of a spare of each
# kind, distances taken between cell centres. Spares are found by name.
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES)} {
  set kinds {inv nand2 nor2 aoi21 oai21 mux2 xor2 buf dffr dffrs tie_low tie_high}
  set limit $::env(CHECK_SPARE_DISTANCE)
  set bucket 150.0
  set groups {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match "*_tap*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(spare_g\d+)_(.+)$} [$inst getName] -> group kind]} {
      regsub {^tie_low\d+$} $kind tie_low kind
      dict set groups $group $kind 1
      lappend spares($kind) [list $x $y]
      lappend spare_buckets($kind,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) [list $x $y]

      # Inputs on ties, outputs open, flops on a clock and off the chains. A
      # spare clock gate drives its own group's flops and nothing else.
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$kind eq "clock_gate" && $net ne "NULL"} {
            # The tree below the gate, once built, holds buffers of the
            # gate's own clock net
            set nets [list $net]
            while {[llength $nets] > 0} {
              set nets [lassign $nets current]
              foreach other [$current getITerms] {
                if {[$other isOutputSignal]} {
                  continue
                }
                set sink [$other getInst]
                if {[regexp "^${group}_dffrs?\$" [$sink getName]]} {
                  continue
                }
                if {[regexp "^clkbuf_.*_${group}_gated_clock\$" [$sink getName]]} {
                  foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                      lappend nets [$output getNet]
                    }
                  }
                  continue
                }
                fail "spare [$inst getName] drives [$sink getName]"
              }
            }
          } elseif {![string match "*tie*" $kind] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            fail "spare [$inst getName] drives $pin"
          }
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[[$other getInst] getMaster] getName]
            }
          }
        }
        if {$pin eq "CLK"} {
          if {$net eq "NULL" || [string match "sg13g2_tie*" $driver]} {
            fail "spare flop [$inst getName] has no clock"
          }
        } elseif {![string match "sg13g2_tie*" $driver]} {
          fail "spare [$inst getName] pin $pin is not tied"
        }
      }
    } else {
      lappend logic [list $x $y]
    }
  }

  # Every group complete
  dict for {group present} $groups {
    foreach kind $kinds {
      if {![dict exists $present $kind]} {
        fail "spare group $group has no $kind"
      }
    }
  }
  if {[dict size $groups] == 0} {
    fail "no spare groups"
  }

  # Spread of each kind
  foreach kind $kinds {
    if {![info exists spares($kind)]} {
      fail "no spare $kind"
      continue
    }
    set farthest 0.0
    set where {}
    foreach cell $logic {
      lassign $cell x y
      set column [expr {int($x / $bucket)}]
      set line   [expr {int($y / $bucket)}]
      set nearest 1e9
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key $kind,[expr {$column + $i}],[expr {$line + $j}]
          if {![info exists spare_buckets($key)]} {
            continue
          }
          foreach spare $spare_buckets($key) {
            lassign $spare spare_x spare_y
            set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
          }
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set where [list $x $y]
      }
    }
    set text [expr {$farthest > $bucket ? "over [format %.0f $bucket]" : [format %.1f $farthest]}]
    if {$farthest > $limit} {
      fail [format "a cell at (%.0f, %.0f) um lies %s um from the nearest spare %s, over %s um" {*}$where $text $kind $limit]
    } else {
      pass [format "spare %-8s within %5.1f um of every cell" $kind $farthest]
    }
  }
  pass "[dict size $groups] spare groups, inputs tied, outputs open"
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "FLOORPLAN TARGETS FAIL: $failures"
  exit 1
}
puts "FLOORPLAN TARGETS PASS"
