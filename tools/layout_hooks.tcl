# =============================================================================
# layout_hooks.tcl : the router's own commands for the fix's scripts
# =============================================================================

# Wiring faults (opens, dead ends) of the design, counted and listed
proc count_wiring_faults {} {
  check_wiring -verbose
}

# Routing violations of the design as it stands, written to a report
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# Detailed route of the nets left unrouted. Antenna violations are cured by
# metal bridges beside the gate alone, since a metal fix adds no diode.
proc route_without_diodes {} {
  detailed_route -bridge_antennas -verbose 1
}
