source flow/common/stage.tcl
read_libraries
read_db $::env(RESULTS_DIR)/place.odb

# TIMING VIEW
# One session for each corner, since a session with several corners gives
# every view the slow clock-to-output. The constraints have no driving cells,
# or the clock pin's driver would count into every arc.
read_constraints $::env(VIEW_SDC)
estimate_parasitics -placement
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
