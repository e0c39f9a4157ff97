# SCAN
# The instance keeps its name, so equivalence pairs it with the RTL register.
proc swap_scan_flops {plain_masters scan_master enable_port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_master]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $plain_masters [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$new findITerm $pin] connect $net
            }
        }
        [$new findITerm SCE] connect $enable
        incr count
    }
    utl::info FLW 10 "$count flops swapped to $scan_master"
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Greedy walk from a start point to the nearest flop not yet taken.
proc order_by_location {flops start} {
    set left {}
    foreach inst $flops {
        dict set left $inst [location $inst]
    }
    set order {}
    lassign $start x y
    while {[dict size $left]} {
        set best ""
        set best_distance inf
        dict for {inst point} $left {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    return $order
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Joins scan input, flops and scan output in the given order. The output
# port loses its tie-off, and its port buffer, if any, is kept.
proc stitch_chain {flops scan_in scan_out} {
    set previous [port_net $scan_in]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set block [ord::get_db_block]
    set out [[$block findBTerm $scan_out] getNet]
    set driver [driver_of $out]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set old [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $previous
    } else {
        set old $out
        [$block findBTerm $scan_out] connect $previous
    }
    remove_idle_ties $old
}

proc remove_idle_ties {net} {
    if {$net eq "NULL"} return
    set inst [driver_of $net]
    if {$inst eq ""} return
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} return
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc compare_x {a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}

# Falling-edge flops lead their chain, so that no rising-edge flop hands its
# bit to one that shifts half a cycle later. A synchroniser's first stage may
# not end a chain, where its unsettled value would reach the scan output.
proc chain_order {flops start} {
    set falling {}
    foreach cell [all_registers -fall_clock [all_clocks] -cells] {
        dict set falling [sta::sta_to_db_inst $cell] 1
    }
    set early {}
    set late {}
    foreach inst [order_by_location $flops $start] {
        if {[dict exists $falling $inst]} {
            lappend early $inst
        } else {
            lappend late $inst
        }
    }
    set order [concat $early $late]
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} break
    }
    set tail [lindex $order $index]
    concat [lreplace $order $index $index] [list $tail]
}

proc clock_flops {clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            lappend found $inst
        }
    }
    return $found
}

# A lockup latch between two clock segments holds the last bit of the first
# segment through the high phase of its clock, so the next segment takes it
# whatever the skew between the two trees.
proc stitch_segments {segments latch_master scan_in scan_out} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $latch_master]
    set high [[ord::get_db] findMaster sg13g2_tiehi]
    set flops [lindex $segments 0]
    set lockups {}
    set index 0
    foreach segment [lrange $segments 1 end] {
        set last [lindex $flops end]
        set name "scan_lockup_$index"
        set latch [odb::dbInst_create $block $master $name]
        set tie [odb::dbInst_create $block $high "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect [[$last findITerm Q] getNet]
        set output [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $output
        lassign [location $last] x y
        foreach inst [list $latch $tie] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        dict set lockups [lindex $segment 0] $output
        lappend flops {*}$segment
        incr index
    }
    stitch_chain $flops $scan_in $scan_out
    dict for {first output} $lockups {
        [$first findITerm SCD] connect $output
    }
}
