# Power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 and TopMetal2 over the core

# Supply nets
# The SRAM periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]

# Core grid
# Stripe pairs sit 75.6 um apart; the TopMetal1 field stops 20 um short of the edge straps.
set stripe_pitch 75.6
set stripe_width 2.2
set field_offset 40.0
set strap_width 6.0
set strap_spacing 2.0
set edge_span [expr {2 * $strap_width + $strap_spacing + 1.0}]
set field_stripes [expr {int(($core_width - $field_offset - $edge_span - 20.0 - $stripe_pitch / 2) / $stripe_pitch) + 1}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $field_offset \
    -number_of_straps $field_stripes
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Edge straps: one TopMetal1 pair along the west edge and one along the east edge joins the supply taps to every TopMetal2 stripe
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$core_width - $edge_span}] -offset 0.5 -number_of_straps 2

# SRAM grid
# Metal5 stripes cross the macros' upright Metal4 supply pins; every 20 um holds a VDD and a VSS stripe, so each
# periphery and array pin segment is crossed.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
