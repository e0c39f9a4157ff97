source flow/common/stage.tcl
open_stage pdn

# GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1

# STRIPS
# The placer leaves a few hundred cells over the partitions, mostly those
# that the partition pins at the array centre pull inwards, and legalizing
# them puts them in the channels, which are kept for buffers. Each cell
# inside the array's outline moves to the nearest strip, and is legalized
# there while hard blockages close the channels. Repair buffers may still
# use the channels afterwards.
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

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set width [$box dx]
    set height [$box dy]
    set distances [list [expr {$x - $left}] west [expr {$right - $x}] east \
        [expr {$y - $bottom}] south [expr {$top - $y}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
        west { $inst setLocation [expr {$left - $width}] [$box yMin] }
        east { $inst setLocation $right [$box yMin] }
        south { $inst setLocation [$box xMin] [expr {$bottom - $height}] }
        north { $inst setLocation [$box xMin] $top }
    }
    incr moved
}
utl::info FLW 22 "$moved cells moved from the partition array to the strips"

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
