# =============================================================================
# scan_netlist.tcl : netlist of a stitched layout and its scan flops
# =============================================================================

# Usage: make check-scan
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, SCAN_DEF, SCAN_CHAINS, SCAN_NETLIST

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# Chain members from the stitcher's report
set handle [open $::env(SCAN_CHAINS)]
set members {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    dict incr members $name
  }
}
close $handle

# Every scan flop is in one chain, except the spares, which keep their scan
# inputs on ties
set failures 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set count [expr {[dict exists $members $name] ? [dict get $members $name] : 0}]
  if {[string match "spare_g*" $name]} {
    incr spares
    if {$count} {
      puts "FAIL spare flop $name is in a chain"
      incr failures
    }
    foreach pin {SCD SCE} {
      set net [[$inst findITerm $pin] getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        puts "FAIL spare flop $name has $pin untied"
        incr failures
      }
    }
  } elseif {$count != 1} {
    puts "FAIL scan flop $name is in $count chains"
    incr failures
  }
}
if {$failures} {
  error "$failures scan flops out of place"
}
puts "Scan flops: [dict size $members] in the chains, $spares spares outside them"

write_verilog $::env(SCAN_NETLIST)
puts "Netlist: $::env(SCAN_NETLIST) from $::env(SCAN_DEF)"
