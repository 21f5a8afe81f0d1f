# =============================================================================
# power_clock_pins.tcl : clock-pin internal power of each register
# =============================================================================

# Reads the libraries, layout, parasitics, loads and activity of a sign-off
# power run, then zeroes the activity of every register pin but its clock.
# A register's internal power is then the part that its clock pin draws.
set power_dir $::env(POWER_DIR)
set output    $::env(POWER_OUTPUT)

namespace eval ::so {}
set setup [open $power_dir/power.tcl]
foreach line [split [read $setup] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $setup

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate

# Data, scan, set and reset pins held still. Their duties come from the
# annotation, since asking the timer for a pin's activity after each change
# propagates the activity again.
set registers [all_registers -cells]
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty 0
    if {[info exists ::so::activity($name)]} {
      set duty [lindex $::so::activity($name) 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}

set table [open $output w]
puts $table "instance\tcell\tclock_internal_w"
foreach inst $registers {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $internal] \t]
}
close $table
puts "Registers: [llength $registers]"
