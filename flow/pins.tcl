# =============================================================================
# pins.tcl : pin sides, bands and groups of the block
# =============================================================================

# Links and the pass-through input west, the pass-through output east, and
# the register port, clocks, reset and scan north in the channel between the
# north row's macros. Macro places come from macros.tcl.
set west_pins  {}
set east_pins  {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(lin_|lout_|pt_in)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^pt_out} $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}

# Edges behind the macro rows take no pins
set row_span [expr {$tall + $halo}]
exclude_io_pin_region -region left:0-[expr {$core_y0 + $row_span}]
exclude_io_pin_region -region left:[expr {$core_y1 - $row_span}]-$die_height
exclude_io_pin_region -region right:0-[expr {$core_y0 + $row_span}]
exclude_io_pin_region -region right:[expr {$core_y1 - $row_span}]-$die_height

set clock_x [expr {($channel_x0 + $channel_x1) / 2}]
set_io_pin_constraint -pin_names {clk_core clk_cfg} -region top:[expr {$clock_x - 10}]-[expr {$clock_x + 10}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $north_pins {^clk_}] \
  -region top:[expr {$channel_x0 + 5}]-[expr {$channel_x1 - 5}]
# The pass-through bus enters above the Thevenin banks and crosses the die in
# a band clear of every macro, where it has Metal3 as well as Metal5. Across a
# macro it had Metal5 alone, beside the grid's stripes, and overflowed there.
# The band starts above bank 1's pin band, which the link wires share as they
# turn round the bank's corners.
set pass_y0 [expr {$upper_y + $tall + $halo + $pin_band + $halo}]
set pass_y1 [expr {$north_y - $halo}]
set pass_in [lsort -dictionary [lsearch -all -inline $west_pins {pt_in*}]]
set links   [lsearch -all -inline -not $west_pins {pt_in*}]
set_io_pin_constraint -pin_names $pass_in -region left:$pass_y0-$pass_y1
set_io_pin_constraint -pin_names $links   -region left:[expr {$core_y0 + $row_span}]-$pass_y0
set_io_pin_constraint -pin_names $east_pins -region right:$pass_y0-$pass_y1

# Pass-through bus in bit order, each output level with its input
set mirrored {}
foreach pin $pass_in {
  lappend mirrored $pin [string map {pt_in pt_out} $pin]
}
set_io_pin_constraint -pin_names $pass_in -group -order
set_io_pin_constraint -mirrored_pins $mirrored

# Each link's pins side by side, valid and ready next to the data
set_io_pin_constraint -group -order -pin_names [concat {lin_ready lin_valid lin_first} \
  [lsort -dictionary [lsearch -all -inline $west_pins {lin_topo*}]] \
  [lsort -dictionary [lsearch -all -inline $west_pins {lin_data*}]]]
set_io_pin_constraint -group -order -pin_names [concat {lout_ready lout_valid lout_first} \
  [lsort -dictionary [lsearch -all -inline $west_pins {lout_nconv*}]] \
  [lsort -dictionary [lsearch -all -inline $west_pins {lout_data*}]]]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10
