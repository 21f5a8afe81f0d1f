# =============================================================================
# regions.tcl : port-register regions, utilization and floorplan database
# =============================================================================

# Port registers stay near their pins: the link units and the first
# pass-through stage in the west strip, the second stage in the east strip.
# Regions are set after the scan swap, which makes the flops anew.
proc add_region {block name box patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "Region $name: $count cells"
}

set band_y0 [expr {$core_y0 + $tall + $halo}]
set band_y1 [expr {$core_y1 - $tall - $halo}]
add_region $block west [list $core_x0 $band_y0 [expr {$bank_x - $halo}] $band_y1] \
  {u_link_rx.* u_link_tx.* u_passthru.stage1*}
add_region $block east [list [expr {$east_x + $narrow + $halo}] $band_y0 $core_x1 $band_y1] \
  {u_passthru.pt_out*}

# =============================================================================
# Utilization and databases
# =============================================================================

lassign [cell_utilization $block] cell_area macro_area core_area utilization
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $utilization]

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
