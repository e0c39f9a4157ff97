source flow/common/stage.tcl
read_libraries
read_db [file dirname $::env(RESULTS_DIR)]/final/final.odb

# PARASITICS
# The partitions are timed by their own views, so the top's parasitics
# cover its own nets only.
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_DIR)/${name}_$corner.spef
write_spef $spef

# The kit has one set of extraction rules. The slow and fast corners take the
# largest and smallest capacitance, as sign-off does, through the SPEF's unit.
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $::env(VIEW_CAPACITANCE) PF\n" text]} {
    utl::error FLW 31 "no capacitance unit in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef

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
