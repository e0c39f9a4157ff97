source flow/common/stage.tcl
source flow/funen_corr/channels.tcl
open_clocked_modes cts

# PARTITION ANTENNAS
# The nets that cross a partition's edge run up to 2 mm to gates of about
# 0.1 um2 behind the partition pins, and without diodes some 40 of them broke
# the antenna ratio. Every partition input gets a diode beside its pin, and
# every gate that a partition output drives gets one beside its input.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net box} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "partition_antenna_$diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr diodes
}

foreach partition [instances_of corr_channel] {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net [$iterm getBBox]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $net [$load getBBox]
                }
            }
        }
    }
}
utl::info FLW 21 "$diodes diodes at partition pins and at the gates they drive"
global_connect
detailed_placement
keep_channels_clear
check_placement

# CAPACITY
# The top's rows are sparse, and its crowded places are the channels, which
# hold few cell pins. Metal2 and Metal3 keep more of their capacity here than
# in the partition.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
# The route stops with an error on any overflow that is left. The router
# writes no report when nothing is over, so both reports are emptied first,
# and an old one can't pass for this route's.
foreach report {congestion.rpt congestion_repair.rpt} {
    close [open $::env(REPORTS_DIR)/$report w]
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# REPAIR
# Slew and load keep 15% in hand, because sign-off extracts the slow corner
# with the rules' upper resistance and capacitance, about 11% over the
# nominal values that the flow estimates with. Wires are cut at 500 um,
# since a small buffer that drove 1.3 mm of the east strip missed the slew
# limit at sign-off while the flow's estimate met it, and at 8 ns one that
# drove 770 um of the vertical channel did too (2.70 ns against 2.507 ns, run
# R36). Setup keeps the same 0.8 ns in hand as the routed repair.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -max_wire_length 500
repair_timing -setup -skip_pin_swap -setup_margin 0.8
repair_timing -hold -hold_margin 0.1

# SCAN CLOCK REPEATERS
# Repair strings its smallest buffers along the scan clock branches, and the
# scan clock then reached the register port 1.4 ns after the mean of the
# port registers. Every repeater of a branch becomes an eight-fold buffer,
# and keeps its size through the later repairs.
foreach port {core_clk dir_fclk ref_fclk reg_clk} {
    set net [$block findNet scan_clk_to_$port]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                replace_cell [$inst getName] sg13g2_buf_8
                set_dont_touch [$inst getName]
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
}

# LANE BALANCE
# In the shift mode the scan clock reaches the rising-edge capture flop of
# each lane half a period before the falling-edge one, so hold repair delays
# the rising-edge flop's branch alone. That left the two edges of a lane
# 0.6 ns apart and the spread within each link over its limit. The flop on
# the shorter branch now takes its data from the end of the longer one, so
# that both edges of a lane see the same delay. No cell is added.
proc lane_chain {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

proc lane_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            lappend flops {*}[lane_flops [[[$iterm getInst] findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
            lappend flops $iterm
        }
    }
    return $flops
}

set block [ord::get_db_block]
foreach port [get_ports {dir_data* ref_data*}] {
    set name [get_full_name $port]
    set flops [lane_flops [[$block findBTerm $name] getNet]]
    if {[llength $flops] != 2} {
        utl::error FLW 23 "$name reaches [llength $flops] capture flops, not two"
    }
    lassign $flops first second
    set first_chain [lane_chain $first]
    set second_chain [lane_chain $second]
    if {[llength $first_chain] < [llength $second_chain]} {
        lassign [list $second $first] first second
        lassign [list $second_chain $first_chain] first_chain second_chain
    }
    if {[lindex $first_chain 0] eq [lindex $second_chain 0]} continue
    if {[lsearch -exact $first_chain [lindex $second_chain 0]] < 0} {
        utl::error FLW 24 "the capture flops of $name sit on separate delay branches"
    }
    $second disconnect
    $second connect [lindex $first_chain 0]
    utl::info FLW 25 "$name: [[$second getInst] getName] joins [[$first getInst] getName] on [[lindex $first_chain 0] getName]"
}

# The repaired route's report goes to a file of its own, so that the first
# route's report stays as the congestion map's source.
detailed_placement
keep_channels_clear
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

# REPORTS
estimate_parasitics -global_routing
report_placement $::env(REPORTS_DIR)/global_route.rpt

save_stage global_route
