source flow/common/stage.tcl
source flow/funen_corr/channels.tcl
open_clocked_modes detailed_route
set block [ord::get_db_block]

# CLOCK PINS OVER THE AIM
# The tree builder judges its wires as straight lines. Across the partitions
# only the channels and the layers above the partitions are free, and one
# branch from the centre to the north strip was routed over 1.3 mm of
# Metal3 to Metal5 and reached 0.34 ns at two clock buffers, where 0.15 ns is
# the limit (run R19). The routed repair leaves clock nets alone, so every
# clock net with a pin over 0.135 ns is mended here. The flow's extraction
# gave 0.340 ns where sign-off gave 0.343 ns, so a tenth of the limit is
# enough in hand.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set aim 0.135
set reach 300

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
}

proc clock_pins_over {aim} {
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
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::warn FLW 45 [format "clock pin %s at %.3f ns is driven by a port" $name $slew]
            continue
        }
        set length [distance [$driver getInst] [[$block findITerm $name] getInst]]
        utl::info FLW 40 [format "clock pin %s at %.3f ns, %.0f um from its driver" $name $slew $length]
        dict lappend over [$net getName] $name
    }
    return $over
}

# The next larger cell of the same kind, or nothing where the driver is
# already the largest
proc larger_master {name} {
    if {![regexp {^(.+)_(\d+)$} $name -> family size]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
            return ${family}_$larger
        }
    }
    return ""
}

proc centre_of_pins {pins} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[[$block findITerm $pin] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# A buffer as strong as the driver, and at least a buf_8
proc repeater_master {driver} {
    regexp {_(\d+)$} $driver -> size
    return sg13g2_buf_[expr {max($size, 8)}]
}

proc unroute {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Two groups of pins, split across the longer side of their bounding box
proc halves {pins} {
    set block [ord::get_db_block]
    set points {}
    foreach pin $pins {
        lappend points [concat [list $pin] [[[$block findITerm $pin] getInst] getLocation]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# REPAIR
# A long net gets a buffer halfway between its driver and the pins that are
# over, as strong as the driver and at least a buf_8. In a trial with an aim
# of 0.11 ns, a buf_8 after a buf_16 took four clock pins below it from 0.13
# to 0.19 ns.
#
# On a short net the fault is the load, not the wire, and a repeater smaller
# than its driver made such a net slower (0.12 to 0.22 ns in a trial before
# run R20). Its driver is upsized where a larger cell of its kind exists.
# Where the driver is already the largest, the pins that are over get a
# buffer of the driver's strength at their centre, and the other pins a
# second one, so that every branch gains the same stage. With the first
# buffer alone ref_fclk's skew at the slow corner was 0.187 ns, and with both
# it is 0.081 ns (runs R42 and R43). Where every pin is over, they are split
# in two halves by place, since one buffer for all of them only added a stage
# that was as slow. A net that has a repeater already is mended at its driver
# alone.
proc repair_clock_nets {nets reach} {
    global repeaters
    set block [ord::get_db_block]
    dict for {name pins} $nets {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set far {}
        foreach pin $pins {
            if {[distance $driver [[$block findITerm $pin] getInst]] >= $reach} {
                lappend far $pin
            }
        }
        set master [[$driver getMaster] getName]
        set larger [larger_master $master]
        set repeated [string match clock_repeater_* [$driver getName]]
        set others {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clock_repeater_* [$inst getName]]} {
                set repeated 1
            }
            if {[$iterm getName /] in $pins} {
                continue
            }
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $inst
            } else {
                lappend others [$iterm getName /]
            }
        }
        if {$repeated && [llength $far]} {
            set far {}
        }
        if {![llength $far] && $larger eq ""
            && ($repeated || [llength $pins] + [llength $others] < 2)} {
            utl::warn FLW 49 "$name: neither a larger driver nor a split would help, left as it is"
            continue
        }
        unroute $net
        if {[llength $far]} {
            lassign [$driver getLocation] driver_x driver_y
            lassign [centre_of_pins $far] x y
            set location [list [microns [expr {($driver_x + $x) / 2}]] [microns [expr {($driver_y + $y) / 2}]]]
            set repeater [insert_buffer -buffer_cell [repeater_master $master] -net $name -location $location \
                -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters]
            utl::info FLW 46 "$name: [repeater_master $master] halfway to [llength $far] pins at least $reach um away"
        } elseif {$larger ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    unroute [$iterm getNet]
                }
            }
            unset_dont_touch [$driver getName]
            replace_cell [$driver getName] $larger
            set_dont_touch [$driver getName]
            utl::info FLW 47 "$name: driver [$driver getName] from $master to $larger"
            continue
        } else {
            set cell [repeater_master $master]
            set over $pins
            if {![llength $others]} {
                lassign [halves $pins] over others
            }
            foreach diode $diodes {
                set nearest ""
                foreach pin [concat $over $others] {
                    set length [distance $diode [[$block findITerm $pin] getInst]]
                    if {$nearest eq "" || $length < $shortest} {
                        set nearest $pin
                        set shortest $length
                    }
                }
                if {$nearest in $over} {
                    lappend over [[$diode findITerm A] getName /]
                } else {
                    lappend others [[$diode findITerm A] getName /]
                }
            }
            foreach group [list $others $over] {
                lassign [centre_of_pins $group] x y
                set repeater [insert_buffer -buffer_cell $cell -load_pins $group -location [list [microns $x] [microns $y]] \
                    -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters]
                if {$group ne $over} {
                    set_dont_touch $repeater
                    incr repeaters
                }
            }
            utl::info FLW 48 "$name: a $cell for each of [llength $over] and [llength $others] pins"
        }
        set_dont_touch $repeater
        incr repeaters
    }
}

# CHANNELS
# The routed repair legalizes its own changes, which can slide logic into a
# channel as well.
if {[llength [channel_logic]] > 0} {
    global_route -start_incremental
    remove_fillers
    keep_channels_clear
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    global_route -end_incremental
    set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -droute_end_iter 64 -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# ROUNDS
# A larger driver or a repeater loads the net above it, so the pins are
# measured again on the routed layout after each round.
set repeaters 0
set rounds 0
set nets [clock_pins_over $aim]
while {[dict size $nets] > 0 && $rounds < 3} {
    global_route -start_incremental
    repair_clock_nets $nets $reach

    # Fill makes way for the new and larger cells and is laid again around them.
    remove_fillers
    detailed_placement
    keep_channels_clear
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    global_route -end_incremental
    set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -droute_end_iter 64 -verbose 1

    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    incr rounds
    set nets [clock_pins_over $aim]
}
check_supplies {}
utl::info FLW 41 "$repeaters clock repeaters in $rounds rounds"
utl::info FLW 42 "[dict size $nets] clock nets over the aim after the repairs"

# CHECK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage eco
