source flow/common/stage.tcl
read_libraries
read_db [file dirname $::env(RESULTS_DIR)]/final/final.odb

# PARASITICS
# The partitions are timed by their own views, so the top's parasitics
# cover its own nets only.
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/${name}_$corner.spef
read_spef $::env(VIEW_DIR)/${name}_$corner.spef

# TIMING VIEW
# One session for each corner, from constraints without driving cells.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
    write_verilog $::env(VIEW_DIR)/$name.v
}
