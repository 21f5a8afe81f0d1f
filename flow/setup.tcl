# =============================================================================
# setup.tcl : views, netlist and constraints of the block
# =============================================================================

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
# The layout repeats exactly only at one thread count, so every layout stage
# runs at the count of the released databases, whatever the machine has
set_thread_count 8

# Timing views, slow corner, and the fast corner for stages that repair hold
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {[info exists both_modes]} {
  foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
  }
}

# Layout views and netlist, or the database of an earlier stage
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $top
}

# Constraints and wire values
# From the clock tree on, both modes are timed at both corners, so that the
# scan paths of the shift mode get hold repair too
if {[info exists both_modes]} {
  read_sdc -mode func  $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene func_slow  -mode func  -liberty $::env(SLOW_LIBS)
  define_scene func_fast  -mode func  -liberty $::env(FAST_LIBS)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  set_mode func
} else {
  read_sdc $::env(SDC_FUNC)
}
source $::env(RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $::env(DONT_USE)

# Scan equivalents of the flops
set scan_equivalent {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Utilization basis: standard-cell area over the core left free by macros
proc cell_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cell_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}
