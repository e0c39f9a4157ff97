source flow/common/stage.tcl
source flow/funen_corr/channels.tcl
open_stage scan_stitch

# REPAIR
# Every port that switches gets a buffer of its own. The tool leaves out the
# scan controls, which the constraints hold constant, so they get theirs by
# hand. Buffer trees for scan_en and the other wide nets come in here.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[[ord::get_db_block] findBTerm $port] getNet] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# LANE DELAY CELLS
# The forwarded clocks reach their capture flops about 1.5 ns after their
# pins at the slow corner and 0.65 ns at the fast one, and the lanes only
# 0.1 ns after theirs. Two delay cells in each lane, between its input buffer
# and the split to its two capture flops, add about 1.26 ns at the slow
# corner and 0.53 ns at the fast one, so that both edges of every lane sit
# near the middle of the window. The clock side keeps its delay cell, which
# holds the shift-mode scan clock at the link flops near the mean of the port
# registers. The cells go in as soon as the input buffers stand, so that
# repair, the tree's hold repair and the router take them with the rest.
set block [ord::get_db_block]
set lane_cells {}
foreach port [lsort -dictionary [lmap port [get_ports {dir_data* ref_data*}] {get_full_name $port}]] {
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
    foreach index {0 1} {
        set name lane_delay_${link}_${bit}_$index
        set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -location $location \
            -buffer_name $name -net_name lane_delayed_${link}_${bit}_$index]
        set inst [$block findInst [get_full_name $delay]]
        $inst rename $name
        [[$inst findITerm X] getNet] rename lane_delayed_${link}_${bit}_$index
        lappend lane_cells $name
    }
}
set_dont_touch [get_cells $lane_cells]
utl::info FLW 53 "[llength $lane_cells] lane delay cells"

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# LEGALIZE
detailed_placement
keep_channels_clear
optimize_mirroring
check_placement -verbose
check_endpoints

# Cells that repair added take their supplies here.
global_connect
check_supplies {}

# REPORTS
estimate_parasitics -placement
report_placement $::env(REPORTS_DIR)/place.rpt

save_stage place
write_verilog $::env(RESULTS_DIR)/place.v
