# SPARE CLUSTER
# One cluster stands on two rows: the scan flop and its two tie cells on the
# lower, the gates on the upper. Every gate input is tied, the outputs stay
# open, and the flop takes its scan input when the chains are stitched.
set spare_flop {flop sg13g2_sdfrbpq_1}
set spare_ties {tielo sg13g2_tielo tiehi sg13g2_tiehi}
set spare_gates {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    inv sg13g2_inv_1
    buf sg13g2_buf_1
    mux2 sg13g2_mux2_1
}

# Each tie cell drives seven pins, inside the Liberty fanout limit of 8.
set spare_tied {
    nand2 {A low B low}
    nor2 {A low B low}
    aoi21 {A1 low A2 low B1 low}
    inv {A high}
    buf {A high}
    mux2 {A0 high A1 high S high}
    flop {D high RESET_B high}
}

proc check_spare_masters {} {
    foreach {kind master} [concat $::spare_flop $::spare_ties $::spare_gates] {
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            utl::error FLW 60 "spare master $master is not in the cell library"
        }
    }
}

proc row_width {kinds_masters} {
    set width 0
    foreach {kind master} $kinds_masters {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

# The row that holds a span of the given width centred on x, moved along the
# row only as far as its ends need, as {row left}, or nothing.
proc row_span {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        if {[$box dx] < $width} {
            return {}
        }
        set site [$row getSpacing]
        set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        return [list $row [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]]
    }
    return {}
}

proc hard_blockage_over {x_min y_min x_max y_max} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Two rows, one above the other, that hold the cluster centred on the point,
# as {lower_row lower_x upper_row upper_x}, or nothing.
proc cluster_rows {x y lower_width upper_width} {
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    foreach lower_y [list $y [expr {$y - $height}]] {
        set lower [row_span $x $lower_y $lower_width]
        set upper [row_span $x [expr {$lower_y + $height}] $upper_width]
        if {$lower eq {} || $upper eq {}} continue
        lassign $lower lower_row lower_x
        lassign $upper upper_row upper_x
        set bottom [[$lower_row getBBox] yMin]
        set top [[$upper_row getBBox] yMax]
        if {[hard_blockage_over [expr {min($lower_x, $upper_x)}] $bottom \
                [expr {max($lower_x + $lower_width, $upper_x + $upper_width)}] $top]} continue
        return [list $lower_row $lower_x $upper_row $upper_x]
    }
    return {}
}

proc place_in_row {insts row x} {
    set y [[$row getBBox] yMin]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# Builds the cluster NAME centred on the point (x, y) in database units, with
# its flop on the clock and scan enable nets given. Returns the cluster's
# instances, or nothing where no two free rows hold it.
proc spare_cluster {name x y clock enable} {
    set block [ord::get_db_block]
    set lower_cells [concat $::spare_flop $::spare_ties]
    set rows [cluster_rows $x $y [row_width $lower_cells] [row_width $::spare_gates]]
    if {$rows eq {}} {
        return {}
    }
    lassign $rows lower_row lower_x upper_row upper_x

    foreach {kind master} [concat $lower_cells $::spare_gates] {
        dict set cells $kind [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$kind]
    }

    # TIES
    set ties [dict create \
        low [odb::dbNet_create $block ${name}_low] \
        high [odb::dbNet_create $block ${name}_high]]
    [[dict get $cells tielo] findITerm L_LO] connect [dict get $ties low]
    [[dict get $cells tiehi] findITerm L_HI] connect [dict get $ties high]
    dict for {kind pins} $::spare_tied {
        foreach {pin level} $pins {
            [[dict get $cells $kind] findITerm $pin] connect [dict get $ties $level]
        }
    }

    # FLOP
    # The flop is left free of dont_touch, because the tree builder must
    # buffer its clock net. Its output gets a net, which the chain stitching
    # takes on to the next scan input.
    set flop [dict get $cells flop]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $enable
    [$flop findITerm Q] connect [odb::dbNet_create $block ${name}_q]

    place_in_row [lmap kind [dict keys $lower_cells] {dict get $cells $kind}] $lower_row $lower_x
    place_in_row [lmap kind [dict keys $::spare_gates] {dict get $cells $kind}] $upper_row $upper_x
    foreach kind [concat [dict keys $::spare_ties] [dict keys $::spare_gates]] {
        [dict get $cells $kind] setDoNotTouch 1
    }
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
    return [dict values $cells]
}

# REPORT
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc cluster_centre {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
}

# Logic cells are the standard cells other than fill and the spares, counted
# as the stage leaves them. The tie cells of the clusters are counted apart.
proc report_spares {file clusters pitch} {
    set count [dict create logic 0 spare 0 tie 0]
    set area [dict create logic 0.0 spare 0.0 tie 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set kind logic
        if {[string match spare_* [$inst getName]]} {
            set kind spare
            if {[string match sg13g2_tie* [$master getName]]} {
                set kind tie
            }
        }
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + [cell_area $inst]}]
    }
    set logic [dict get $count logic]
    set logic_area [dict get $area logic]

    set lines [list [format "%-22s %10s %10s %6s" cluster x_um y_um cells]]
    foreach {name insts} $clusters {
        lassign [cluster_centre $insts] x y
        lappend lines [format "%-22s %10.2f %10.2f %6d" $name [microns $x] [microns $y] [llength $insts]]
    }
    lappend lines "" [format "clusters %d, pitch %.0f um" [expr {[llength $clusters] / 2}] $pitch]
    lappend lines [format "logic_cells %d, logic_area_um2 %.0f" $logic $logic_area]
    foreach {kind title} {spare spare_cells tie spare_ties} {
        lappend lines [format "%s %d, %.2f%% of the logic cells, %.0f um2, %.2f%% of their area" $title \
            [dict get $count $kind] [expr {100.0 * [dict get $count $kind] / $logic}] \
            [dict get $area $kind] [expr {100 * [dict get $area $kind] / $logic_area}]]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
