set utilization_target 54.0
set utilization_margin 2.0
set halo 20.0
set channel_limit 40.0

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
    error "missing input $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# QUERIES
proc microns {dbu} {
    [ord::get_db_block] dbuToMicrons $dbu
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set failed 0
if {[$block getName] eq "corr_channel"} {
    # UTILIZATION
    # Standard cells, buffers and clock tree included and fill left out, over
    # the core less the macros and their halos.
    set core [$block getCoreArea]
    lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
        core_left core_bottom core_right core_top
    set cell_area 0.0
    set cells 0
    set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lassign [box_of $inst] left bottom right top
            lappend blocked [list \
                [expr {max($left - $halo, $core_left)}] [expr {max($bottom - $halo, $core_bottom)}] \
                [expr {min($right + $halo, $core_right)}] [expr {min($top + $halo, $core_top)}]]
            continue
        }
        if {[$master isFiller]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {[llength $blocked] != 4 || $cells == 0} {
        error "expected four macros and some cells, found [llength $blocked] and $cells"
    }
    # Halos of neighbouring macros overlap, so the blocked area is summed over
    # the grid that the edges of the halos make, each grid cell once.
    set xs [lsort -real -unique [concat {*}[lmap box $blocked {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $blocked {list [lindex $box 1] [lindex $box 3]}]]]
    set blocked_area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $blocked {
                lassign $box left bottom right top
                if {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top} {
                    set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set free_area [expr {$core_area - $blocked_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    puts [format "%d cells of %.0f um2 over %.0f um2 of core, %.0f um2 without macros and halos" \
        $cells $cell_area $core_area $free_area]
    set verdict ok
    if {abs($utilization - $utilization_target) > $utilization_margin} {
        set verdict FAIL
        incr failed
    }
    puts [format "%-4s utilization %.1f%%, target %.0f%% within %.0f points" \
        $verdict $utilization $utilization_target $utilization_margin]
} else {
    # CHANNELS
    # The gaps between neighbouring partitions, and what stands in them. Only
    # buffers and cells without logic (fill, decap, antenna diodes) may.
    # Inverters that repair and the clock tree add are repeaters and count
    # with the buffers, while those from synthesis keep its numbered names and
    # count as logic. Tie cells hold partition inputs constant next to their
    # pins.
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "corr_channel"} {
            lappend partitions [box_of $inst]
        }
    }
    if {[llength $partitions] != 4} {
        error "expected four partitions, found [llength $partitions]"
    }
    set by_x [lsort -real -index 0 $partitions]
    set by_y [lsort -real -index 1 $partitions]
    set west [lrange $by_x 0 1]
    set east [lrange $by_x 2 3]
    set south [lrange $by_y 0 1]
    set north [lrange $by_y 2 3]
    # Where the copies do not line up, the wider gap counts.
    set vertical [list \
        [tcl::mathfunc::min {*}[lmap box $west {lindex $box 2}]] \
        [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $east {lindex $box 0}]] \
        [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]]
    set horizontal [list \
        [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $south {lindex $box 3}]] \
        [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $north {lindex $box 1}]]]
    set widths [list vertical [expr {[lindex $vertical 2] - [lindex $vertical 0]}] \
        horizontal [expr {[lindex $horizontal 3] - [lindex $horizontal 1]}]]

    set buffers 0
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [box_of $inst] left bottom right top
        foreach channel [list $vertical $horizontal] {
            lassign $channel x0 y0 x1 y1
            if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
                continue
            }
            set name [$master getName]
            if {[regexp {^sg13g2_(buf_|dlygate)} $name] ||
                ([regexp {^sg13g2_inv_} $name] && ![regexp {^_[0-9]+_$} [$inst getName]])} {
                incr buffers
            } elseif {![regexp {^sg13g2_tie(lo|hi)$} $name] &&
                      ![$master isFiller] && [$master getType] ne "CORE_ANTENNACELL"} {
                lappend logic "[$inst getName] ([$master getName])"
            }
            break
        }
    }
    foreach {channel width} $widths {
        set verdict ok
        if {$width > $channel_limit} {
            set verdict FAIL
            incr failed
        }
        puts [format "%-4s %s channel %.2f um, limit %.0f" $verdict $channel $width $channel_limit]
    }
    foreach cell [lrange $logic 0 19] {
        puts "FAIL $cell stands in a channel"
    }
    puts "[llength $logic] cells with logic and $buffers buffers in the channels"
    if {[llength $logic]} {
        incr failed
    }
}
if {$failed} {
    exit 1
}
