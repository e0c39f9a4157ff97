source flow/common/stage.tcl

# DATABASE
read_libraries
read_db $::env(SDF_DATABASE)
read_constraints $::env(SDC_FILE)
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]

# DELAYS
# The constraints derate early and late paths for sign-off's OCV. The
# simulation takes the corner's own delays, so the derates are removed.
unset_timing_derate
write_sdf -include_typ -compute_unused_arcs -digits 4 $::env(SDF_FILE)
