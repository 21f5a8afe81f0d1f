# =============================================================================
# pdn.tcl : power grid of the block
# =============================================================================

# Supply nets
# The SRAM array supply joins the periphery supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and block pins
# TopMetal1 stripes are the supply pins, fed from the chip's TopMetal2 straps
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 3.00 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# SRAM supply pins
# Metal5 stripes over each SRAM cross its Metal4 supply pins and reach the
# TopMetal1 stripes. They stay over the macros: the rails join TopMetal1
# directly, so stripes over the cells would only take Metal5 tracks from the
# signal routes.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 37.8 -offset 6.66
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
