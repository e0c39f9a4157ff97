source flow/common/stage.tcl

# DESIGN
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)

# FILL
# The extraction takes the shapes of the DEF's FILLS section as floating
# metal, and those of the special net metal_fill as ground. A run that
# expects fill and finds none in the database stops here, since it would
# only repeat the run without fill.
set block [ord::get_db_block]
set layer_counts [dict create]
set fills 0
foreach fill [$block getFills] {
    dict incr layer_counts [[$fill getTechLayer] getName]
    incr fills
}
set grounded [$block findNet metal_fill]
if {$grounded ne "NULL"} {
    foreach swire [$grounded getSWires] {
        foreach box [$swire getWires] {
            dict incr layer_counts [[$box getTechLayer] getName]
            incr fills
        }
    }
}
puts "fill shapes $fills ([join [lmap {layer count} $layer_counts {list $layer $count}] {, }])"
if {$::env(TIMING_FILLS) != $fills} {
    utl::error FLW 60 "$::env(TIMING_DEF) holds $fills fill shapes, not $::env(TIMING_FILLS)"
}

# PARASITICS
# Extracted and scaled to the corner exactly as the timing views are.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $report].spef
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $::env(TIMING_CAPACITANCE) PF\n" text]} {
    utl::error FLW 61 "no capacitance unit in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
set wire_capacitance 0.0
foreach {line net_capacitance} [regexp -all -line -inline {^\*D_NET \S+ (\S+)} $text] {
    set wire_capacitance [expr {$wire_capacitance + $net_capacitance}]
}
set wire_capacitance [expr {$wire_capacitance * $::env(TIMING_CAPACITANCE)}]
unset text
read_spef $spef
file delete $spef

# CONSTRAINTS
# As the project's flat timing check, which follows sign-off.
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
# Setup at the slow corner, hold at the fast one. The worst endpoints of
# every path group are listed, so that the other run's slack can be looked
# up for most of them.
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set channel [open $report w]
puts $channel [format "fill_shapes %d" $fills]
puts $channel [format "%s_wns_ns %.4f" $check $worst]
puts $channel [format "%s_tns_ns %.4f" $check $total]
puts $channel [format "net_capacitance_pf %.2f" $wire_capacitance]
set ends [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    puts $channel [format "endpoint %s %.4f %s" $pin [get_property $end slack] \
        [get_full_name [get_property $end startpoint]]]
}
close $channel
puts [format "%s %s wns %.3f ns tns %.3f ns, %d fill shapes" $check $corner $worst $total $fills]
report_checks -path_delay $side -group_path_count 1 -digits 3
