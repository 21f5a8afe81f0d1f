# =============================================================================
# read_nets.tcl : SRAM read-net capacitance against the output limit
# =============================================================================

# Usage: openroad -exit -no_init flow/read_nets.tcl
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, SLOW_LIBS, READ_NETS_DEF (routed),
# RC_TCL, RCX_RULES, READ_NETS_DIR
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(READ_NETS_DEF)
source $::env(RC_TCL)

# =============================================================================
# Parasitics
# =============================================================================

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(READ_NETS_DIR)
# The file of an earlier run is removed first, so a failed extraction cannot
# pass on old parasitics
set spef $::env(READ_NETS_DIR)/read_nets_slow.spef
file delete -force $spef
write_spef $spef
read_spef $spef
set scene [sta::cmd_scene]

# =============================================================================
# Output limits from the slow Liberty
# =============================================================================

# Each limit is read from the macro's own slow Liberty, so a limit in the
# constraints cannot stand in for it. Values are converted to fF.
proc read_limit {master} {
  foreach lib $::env(SLOW_LIBS) {
    if {![string match "*${master}_*" [file tail $lib]]} {
      continue
    }
    set file [open $lib r]
    set text [read $file]
    close $file
    if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> scale unit]} {
      error "$lib: no capacitive_load_unit"
    }
    set factor [dict get {ff 1.0 pf 1000.0} [string tolower $unit]]
    if {![regexp {bus\s*\(\s*A_DOUT\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
      error "$lib: no max_capacitance on A_DOUT"
    }
    return [expr {$limit * $scale * $factor}]
  }
  error "no slow Liberty for $master"
}

proc femtofarads {net} {
  global scene
  expr {1e15 * [$net capacitance $scene max]}
}

# =============================================================================
# Read nets per macro
# =============================================================================

# The first net of each read pin is the one that the limit binds. The chain
# total adds the nets behind any repair buffers up to the flop, which is the
# capacitance that a read switches.
set macros [dict create]
foreach pin [get_pins */A_DOUT*] {
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock] || [$pin net] eq "NULL"} {
    continue
  }
  dict lappend macros [get_full_name $inst] [list $pin [$master getName]]
}
if {[dict size $macros] == 0} {
  error "no SRAM read pin found"
}

set failures 0
puts [format "%-48s %5s %8s %8s %8s %5s %9s %9s %7s" macro pins "mean fF" "max fF" "limit fF" over \
  "chain fF" "chain max" buffers]
foreach macro [lsort -dictionary [dict keys $macros]] {
  set first {}
  set chains {}
  set buffers 0
  set over 0
  set limit [read_limit [lindex [dict get $macros $macro] 0 1]]
  foreach entry [dict get $macros $macro] {
    set net [[lindex $entry 0] net]
    set cap [femtofarads $net]
    if {[$net wire_capacitance $scene max] <= 0.0} {
      puts "FAIL $macro: read net [get_full_name $net] has no extracted wire"
      incr failures
    }
    if {$cap > $limit} {
      incr over
    }
    lappend first $cap

    # Through repair buffers and inverters to the flop
    set chain 0.0
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set chain [expr {$chain + [femtofarads $net]}]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_property [$load instance] ref_name]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
          incr buffers
          lappend nets [[get_pins -of_objects [$load instance] -filter "direction == output"] net]
        }
      }
    }
    lappend chains $chain
  }
  if {$over > 0} {
    incr failures
  }
  puts [format "%-48s %5d %8.1f %8.1f %8.1f %5d %9.1f %9.1f %7d" $macro [llength $first] \
    [expr {[tcl::mathop::+ {*}$first] / [llength $first]}] [tcl::mathfunc::max {*}$first] $limit $over \
    [expr {[tcl::mathop::+ {*}$chains] / [llength $chains]}] [tcl::mathfunc::max {*}$chains] $buffers]
}

puts ""
if {$failures > 0} {
  puts "READ NETS FAIL ($failures)"
  exit 1
}
puts "READ NETS PASS"
