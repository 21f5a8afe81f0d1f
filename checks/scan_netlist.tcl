# =============================================================================
# scan_netlist.tcl : Verilog netlist of a stitched layout
# =============================================================================

# Usage: openroad -exit -no_init checks/scan_netlist.tcl
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, SCAN_DEF, SCAN_NETLIST

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

write_verilog $::env(SCAN_NETLIST)
puts "Netlist: $::env(SCAN_NETLIST) from $::env(SCAN_DEF)"
