source flow/common/stage.tcl
open_clocked_modes detailed_route
set block [ord::get_db_block]

# CLOCK PINS OVER THE AIM
# The tree builder judges its wires as straight lines. Across the partitions
# only the channels and the layers above the partitions are free, and one
# branch from the centre to the north strip was routed over 1.3 mm of
# Metal3 to Metal5 and reached 0.34 ns at two clock buffers, where 0.15 ns is
# the limit (run R19). The routed repair leaves clock nets alone, so a clock
# net with a pin over 0.135 ns gets a repeater here, halfway between its
# driver and the pins that are over. The flow's extraction gave 0.340 ns where
# sign-off gave 0.343 ns, so a tenth of the limit is enough in hand. Only pins
# at least 300 um from their driver count, because a short net that is slow
# drives too much load, and a repeater smaller than its driver made such a
# net slower (0.12 to 0.22 ns in a trial before run R20).
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set aim 0.135
set reach 300

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
}

proc clock_pins_over {aim reach} {
    set block [ord::get_db_block]
    set over {}
    foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0 && direction == input" *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $aim} {
            continue
        }
        set name [get_full_name $pin]
        set net [[$block findITerm $name] getNet]
        set length [distance [[$net getFirstOutput] getInst] [[$block findITerm $name] getInst]]
        utl::info FLW 40 [format "clock pin %s at %.3f ns, %.0f um from its driver" $name $slew $length]
        if {$length >= $reach} {
            dict lappend over [$net getName] $name
        }
    }
    return $over
}

set nets [clock_pins_over $aim $reach]

# REPEATERS
global_route -start_incremental
set index 0
dict for {name pins} $nets {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[[$block findITerm $pin] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2}]
    odb::dbWire_destroy [$net getWire]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [microns $x] [microns $y]] \
        -buffer_name clock_repeater_$index -net_name clock_repeater_net_$index]
    set_dont_touch $repeater
    incr index
}
utl::info FLW 41 "$index clock repeaters"

# LEGALIZE
# Fill makes way for the repeaters and is laid again around them.
remove_fillers
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies {}

# ROUTE
global_route -end_incremental
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter 64 -verbose 1

# CHECK
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set left [clock_pins_over $aim $reach]
utl::info FLW 42 "[dict size $left] long clock nets over the aim after the repeaters"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage eco
