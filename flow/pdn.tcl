source [file join [file dirname [info script]] common.tcl]

load_stage scan_replace
set block [ord::get_db_block]

# supply connections
# The SRAMs' array supply runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Metal1 rails reach the vertical TopMetal1 straps through via stacks. The straps
# are the block's supply pins. Metal5 stays free for signals over the cells, and
# TopMetal2 belongs to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The kit's SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Horizontal
# Metal5 straps over each macro cross them, and the TopMetal1 straps above join
# the Metal5 straps. Within 38 um of the pin edge only the periphery's VDD! is
# present and above 45 um only VDDARRAY!, so the 25 um pitch lands on both.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_macros -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 25.00 -spacing 10.50 -offset 4.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

connect_supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: the $net grid is not in one piece"
    }
}

save_stage pdn
