source flow/common/stage.tcl
open_stage pins

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the partition's supply pins, which the top's TopMetal2
# straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.16 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps across each
# macro join them to the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {
    RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_supplies

save_stage pdn
