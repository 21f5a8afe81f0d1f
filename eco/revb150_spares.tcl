# =============================================================================
# revb150_spares.tcl : spare groups held where they were placed
# =============================================================================

# Left movable, the spares took part in every later legalization, and in
# revision A the setup repair after the clock tree then gave up its
# buffering and the route stage downsized 711 cells, which cost the
# reciprocal loop 0.32 ns. Held firm, they stay exactly where the spread
# check sees them.
foreach inst [$block getInsts] {
  if {[string match "spare_g*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
