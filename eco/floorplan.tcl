# =============================================================================
# floorplan.tcl : revision B floorplan inside revision A's outline
# =============================================================================

source flow/setup.tcl

# Outline, rows, tracks and pins come from revision A's final layout and are
# not computed again. Its cells, nets, grid, regions and blockages are left
# out, since the netlist is new.
set outline_def $flow_dir/frozen_outline.def
set source [open $::env(FROZEN_DEF) r]
set target [open $outline_def w]
set skipping ""
while {[gets $source line] >= 0} {
  if {$skipping ne ""} {
    if {[regexp "^END $skipping" $line]} {
      set skipping ""
    }
    continue
  }
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|REGIONS|GROUPS|BLOCKAGES|VIAS|NONDEFAULTRULES)\M} $line -> section]} {
    set skipping $section
    continue
  }
  puts $target $line
}
close $source
close $target
read_def -floorplan_initialize $outline_def
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set placed_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIXED LOCKED FIRM}} {
      incr placed_pins
    }
  }
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "[llength [$block getBTerms]] ports, but $placed_pins pins placed by the frozen layout"
}
puts "Frozen: [llength [$block getRows]] rows, $placed_pins pins"

# Revision B has 8% more cells in the same core, which filled the bands
# beyond the macro ends until global routing overflowed by a track at the
# Thevenin banks' corners. They take 35% density at most.
set end_density 35
source flow/macros.tcl
source flow/scan.tcl
source flow/pdn.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source flow/regions.tcl
