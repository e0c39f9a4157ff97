source flow/common/stage.tcl
read_libraries
read_db [file dirname $::env(RESULTS_DIR)]/final/final.odb

# PARASITICS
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
# One session for each corner, since a session with several corners gives
# every view the slow clock-to-output. The constraints have no driving cells,
# or the clock pin's driver would count into every arc. The arcs include the
# partition's own clock tree.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
report_clock_latency -clock core_clk -digits 3

# ABSTRACT AND NETLIST
# The supply straps are the partition's only metal on TopMetal1, and they
# stand in the abstract as its supply pins. The blockage of the whole layer
# is taken out, so that the top can route over the partition between them,
# since the 40 um channels alone cannot carry the nets to the pins.
if {$corner eq "slow"} {
    # This file becomes the partition's LEF only once make has held its pin
    # antenna areas to the routed partition.
    set lef $::env(VIEW_DIR)/$name.abstract.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set blockages [string range $text $start end]
    if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^;\n]*;} $blockages {} blockages]} {
        utl::error FLW 30 "no TopMetal1 blockage in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$blockages
    close $channel
    write_verilog $::env(VIEW_DIR)/$name.v
}
