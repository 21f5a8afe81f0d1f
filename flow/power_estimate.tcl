# =============================================================================
# power_estimate.tcl : flow estimate of workload power on a layout
# =============================================================================

# Ranks layout ideas only. The activity is a sign-off run's annotation of an
# earlier layout of the same netlist. Cells that the layout adds (repair,
# hold and port buffers, the tree) are numbered anew in every layout, so a
# name there may stand for another net than in the annotated run: their pins
# take the activity propagated from the annotated cells instead.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
estimate_parasitics -placement

namespace eval ::so {}
set activity_file [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity_file

set layout_cells {^(rebuffer|hold|fanout|clkbuf|clkload|input|output|split|wire|load_slew|max_cap|max_length|ANTENNA|FILLER|spare)}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[regexp $layout_cells $name] || ![info exists ::so::activity($name)]} {
    continue
  }
  sta::set_power_pin_activity $pin {*}$::so::activity($name)
  incr annotated
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "Annotated pins: $annotated"

report_power -digits 4
