# =============================================================================
# path_groups.tcl : worst setup path of each logic group
# =============================================================================

# PATH_DB names the database and PATH_WIRES the wires: none (ideal wires and
# clocks), placement, or extracted. The report gives each group's worst
# clk_core path at the slow corner, with every pin's cell place.
set start_db $::env(PATH_DB)
set wires    $::env(PATH_WIRES)
if {$wires eq "extracted"} {
  set ::clock_tree_built 1
}
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {$wires eq "extracted"} {
  extract_parasitics -for_timing
} elseif {$wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$wires ne "none"} {
  error "PATH_WIRES is none, placement or extracted, not $wires"
}

# Groups by the registers at their ends
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set groups [list \
  reciprocal    [list -from [get_cells *u_recip.*] -to [get_cells *u_recip.*]] \
  mac           [list -to [get_cells *u_mac_*]] \
  lane_control  [list -to [get_cells *u_ctrl.*]] \
  search        [list -to [get_cells *u_search.*]] \
  sram_read     [list -from $macros] \
  sram_inputs   [list -to $macros] \
  limiter       [list -to [get_cells -quiet *u_limit*]] \
  input_ports   [list -from [get_ports -filter "direction == input"]] \
  output_ports  [list -to [get_ports -filter "direction == output"]] \
  all           [list]]

set report $::env(PATH_REPORT)
close [open $report w]
foreach {name selection} $groups {
  set empty 0
  foreach {option objects} $selection {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  if {$empty} {
    continue
  }
  set ends [find_timing_paths -path_delay max -path_group clk_core -sort_by_slack -group_path_count 1 {*}$selection]
  set out [open $report a]
  if {[llength $ends] == 0} {
    puts $out "#GROUP $name none"
    close $out
    continue
  }
  puts $out [format "#GROUP %s %.3f" $name [expr {[[lindex $ends 0] slack] * 1e9}]]
  foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
    set inst [$block findInst [lindex [split [get_full_name $pin] /] 0]]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      puts $out [format "#PLACE %s %s %.1f %.1f" [get_full_name $pin] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $out
  report_checks -path_delay max -path_group clk_core -sort_by_slack -group_path_count 1 {*}$selection \
    -format full_clock_expanded -fields {input_pin fanout capacitance slew} -digits 3 -no_line_splits >> $report
}
