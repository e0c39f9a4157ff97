source flow/common/stage.tcl
open_stage pdn

# GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1

# STRIPS
# The placer leaves a few hundred cells over the partitions, mostly those
# that the partition pins at the array centre pull inwards, and legalizing
# them puts them in the channels, which are kept for buffers. Each cell
# inside the array's outline moves to the strip nearest to the mean of its
# other pins (partition pins left out), so that a register between a
# partition and the register bank joins the north strip, whichever half of
# the array it was left in. It lands at that strip's point nearest to where
# it stood, and is legalized there while hard blockages close the channels.
# Repair buffers may still use the channels afterwards.
set block [ord::get_db_block]
set partitions [instances_of corr_channel]
set array_box [[lindex $partitions 0] getBBox]
set left [$array_box xMin]
set bottom [$array_box yMin]
set right [$array_box xMax]
set top [$array_box yMax]
foreach partition [lrange $partitions 1 end] {
    set box [$partition getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}

proc inside_array {x y} {
    global left bottom right top
    expr {$x > $left && $x < $right && $y > $bottom && $y < $top}
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centroid {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
            lassign [centre_of [$other_inst getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [centre_of [$bterm getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return [centre_of [$inst getBBox]]
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The strip nearest to a point, by its distance to each strip's inner edge
proc nearest_strip {x y} {
    global left bottom right top
    set distances [list \
        [expr {max($x - $left, 0)}] west \
        [expr {max($right - $x, 0)}] east \
        [expr {max($y - $bottom, 0)}] south \
        [expr {max($top - $y, 0)}] north]
    lindex [lsort -integer -stride 2 -index 0 $distances] 1
}

set moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    lassign [centre_of $box] x y
    if {![inside_array $x $y]} continue
    lassign [pin_centroid $inst] pin_x pin_y
    if {[inside_array $pin_x $pin_y]} {
        set strip [nearest_strip $pin_x $pin_y]
    } else {
        set strip [nearest_strip [expr {min(max($pin_x, $left), $right)}] [expr {min(max($pin_y, $bottom), $top)}]]
    }
    if {[string match "u_stream_mux.*" [$inst getName]]} {
        set strip east
    }
    lappend moves $inst $strip
}

# STREAM REGISTERS
# The stream mux's registers go to the east strip, next to the east ports,
# whose 2.76 ns leave little for wf_ready's enable tree, and so that the upper
# partitions' words run east along the horizontal channel. Left where the
# placer put them, the registers that take those words stood in the north
# strip, and their 34 nets ran up the vertical channel beside the register
# bus, where global routing overflowed.
set stream_moves 0
foreach inst [$block getInsts] {
    if {![string match "u_stream_mux.*" [$inst getName]]} continue
    lassign [centre_of [$inst getBBox]] x y
    if {$x >= $right || [inside_array $x $y]} continue
    set box [$inst getBBox]
    $inst setLocation $right [expr {min(max([$box yMin], $bottom), $top - [$box dy])}]
    incr stream_moves
}
utl::info FLW 23 "stream mux registers moved to the east strip: $stream_moves"

# All cells are chosen before any moves, so that each sees the placer's result.
set moved [dict create west 0 east 0 south 0 north 0]
foreach {inst strip} $moves {
    set box [$inst getBBox]
    switch $strip {
        west { $inst setLocation [expr {$left - [$box dx]}] [$box yMin] }
        east { $inst setLocation $right [$box yMin] }
        south { $inst setLocation [$box xMin] [expr {$bottom - [$box dy]}] }
        north { $inst setLocation [$box xMin] $top }
    }
    dict incr moved $strip
}
utl::info FLW 22 "cells moved from the partition array to the strips: $moved"

set closed {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement
foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
}

save_stage place_global
