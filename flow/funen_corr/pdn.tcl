source flow/common/stage.tcl
open_stage pins

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps are the top's supply pins. They cross the partitions'
# TopMetal1 pins and the TopMetal1 straps that feed the rails in the strips.
# Their pitch is a nineteenth of the distance between the two rows of
# partitions, so both rows meet the straps alike, and the offset keeps every
# strap off the ends of the partition pins, where no via would fit.
set partitions [instances_of corr_channel]
set upper [[lindex $partitions 0] getBBox]
set lower [[lindex $partitions 2] getBBox]
set rows [microns [expr {[$upper yMin] - [$lower yMin]}]]
set pitch [expr {round($rows / 19 / 0.005) * 0.005}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.16 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch $pitch -offset 40.0

# RAIL VIAS
# The stack from each rail up to a TopMetal1 strap is two cuts wide, not the
# strap's full 4 um. Full-width stacks on every other row closed about 9 um
# of Metal2 to Metal5 under each strap: a fifth of the vertical channel,
# whose two straps then left 95 tracks for the 98 nets that must pass the
# lower partitions' pins, and the same share of the east strip beside the
# stream mux (run R40). The top's static drop rose from 0.102% (run R38) to
# 0.189% (run R42), against its share of 1.5%.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells corr_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_supplies

save_stage pdn
