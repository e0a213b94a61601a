# tsp power grid

source flow/setup.tcl
load_stage 2_floorplan

# Supplies: cells on VDD and VSS, the memories' periphery and array on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, sparse Metal5 straps across the logic, and
# TopMetal1 straps over the whole core as the block's supply pins.
# TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 straps run halfway between two rails and join only TopMetal1. Laid
# over a rail and joined to it, a strap drew a via wall along its length
# that closed Metal2 and Metal4 to vertical routes.
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch [expr {26 * $row_height}] -offset [expr {12.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid: dense Metal5 straps across the Metal4 supply pins
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
}
define_pdn_grid -name memory -macro -instances $memories -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 11.34 -offset 5.67
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
