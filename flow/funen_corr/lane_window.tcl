source flow/common/stage.tcl
read_corners
read_db $::env(ECO_START)
set_extraction_rules_file $::env(RCX_RULES)
read_modes
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc lane_ports {} {
    lsort -dictionary [lmap port [get_ports {dir_data* ref_data*}] {get_full_name $port}]
}

proc lane_delays {title} {
    foreach port [lane_ports] {
        set line [format "%-12s" $port]
        foreach corner {slow fast} {
            foreach path [find_timing_paths -from [get_ports $port] -path_delay max -corner $corner \
                    -group_path_count 2 -endpoint_path_count 1] {
                set points [get_property $path points]
                set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                append line [format " %s %-34s %.3f" $corner [get_full_name [get_property $path endpoint]] $delay]
            }
        }
        utl::info FLW 50 "$title $line"
    }
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
lane_delays before

# LANE DELAY CELLS
# The forwarded clocks reach their capture flops about 1.5 ns after their
# pins at the slow corner and 0.65 ns at the fast one, and the lanes only
# 0.1 ns after theirs. Two delay cells in each lane, between its input
# buffer and the split to its two capture flops, add about 1.26 ns at the
# slow corner and 0.53 ns at the fast one, so that both edges of every lane
# move to the middle of the window. The clock side stays as it is, because
# its delay keeps the shift-mode scan clock at the link flops near the mean
# of the port registers.
set lane_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set start_insts [$block getInsts]
set eco_nets {}
set eco_cells {}
foreach port [lane_ports] {
    regexp {^(\w+)_data\[(\d+)\]$} $port -> link bit
    set flops [get_cells [list u_${link}_rx.sample_i\[$bit\]* u_${link}_rx.sample_q\[$bit\]*]]
    if {[llength $flops] != 2} {
        utl::error FLW 51 "$port has [llength $flops] capture flops"
    }
    set loads [get_pins -of_objects $flops -filter "lib_pin_name == D"]
    set net [[$block findITerm [get_full_name [lindex $loads 0]]] getNet]
    if {[llength [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]] != 2} {
        utl::error FLW 52 "[$net getName] drives more than the capture flops of $port"
    }
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [[$block findInst [get_full_name $flop]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [microns [expr {$sum_x / 2}]] [microns [expr {$sum_y / 2}]]]
    lappend eco_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
    set index 0
    foreach cell $lane_cells {
        set delay [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name lane_delay_${link}_${bit}_$index -net_name lane_delayed_${link}_${bit}_$index]
        set inst [$block findInst [get_full_name $delay]]
        $inst rename lane_delay_${link}_${bit}_$index
        [[$inst findITerm X] getNet] rename lane_delayed_${link}_${bit}_$index
        lappend eco_cells $delay
        lappend eco_nets lane_delayed_${link}_${bit}_$index
        incr index
    }
}
set_dont_touch $eco_cells
utl::info FLW 53 "[llength $eco_cells] lane delay cells on [llength $eco_nets] nets"

# LEGALIZE
# Only the new cells may move. Fill gives way where they land and is laid
# again around them.
foreach inst $start_insts {
    if {![[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
remove_fillers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies {}
foreach cell $eco_cells {
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    utl::info FLW 54 [format "%s at (%.2f, %.2f)" [get_full_name $cell] [microns $x] [microns $y]]
}

# ROUTE
global_route -end_incremental
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $::env(REPORTS_DIR)/lane_window_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/lane_window_antenna.rpt

# FINAL DATABASE
set final $::env(ECO_DIR)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_antennanp} $final/final_pg.v

# CHECKS
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/lane_window_final_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
lane_delays after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_placement $::env(REPORTS_DIR)/lane_window.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/lane_window_limits.rpt
