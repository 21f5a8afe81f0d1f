# =============================================================================
# scan.tcl : scan flop swap ahead of chain stitching
# =============================================================================

# Each flop is rebuilt as its scan equivalent under the same name, with its
# scan enable on scan_en. Until the chains are stitched, each scan input takes
# the flop's own output, which holds the flop in shift and leaves no pin open.
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_equivalent [$master getName]]} {
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster [dict get $scan_equivalent [$master getName]]]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_q"]
    [$flop findITerm Q] connect [dict get $nets Q]
  }
  [$flop findITerm SCE] connect $scan_en
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

puts "Scan: $swapped flops swapped"
