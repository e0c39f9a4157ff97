source flow/common/stage.tcl
source flow/common/spares.tcl
open_stage place_global
check_spare_masters
set block [ord::get_db_block]

# RING
# The clusters stand on a ring through the middle of the four strips around
# the partition array, so every strip gets its share by its length.
set core [$block getCoreArea]
set array [[lindex [instances_of corr_channel] 0] getBBox]
set left [$array xMin]
set bottom [$array yMin]
set right [$array xMax]
set top [$array yMax]
foreach partition [lrange [instances_of corr_channel] 1 end] {
    set box [$partition getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set west_x [expr {([$core xMin] + $left) / 2}]
set east_x [expr {($right + [$core xMax]) / 2}]
set south_y [expr {([$core yMin] + $bottom) / 2}]
set north_y [expr {($top + [$core yMax]) / 2}]
set ring_width [expr {$east_x - $west_x}]
set ring_height [expr {$north_y - $south_y}]
set ring [expr {2 * ($ring_width + $ring_height)}]

# PITCH
# The routed top holds about 12,600 cells, so 1% of them is 126 spares, or
# 18 clusters of seven. The ring is about 10,380 um long, which gives a pitch
# of 575 um. The clusters are centred on the ring's length.
set pitch [$block micronsToDbu 575.0]
set count [expr {$ring / $pitch}]
set start [expr {($ring - $count * $pitch + $pitch) / 2}]
utl::info FLW 62 [format "%d clusters on a ring of %.0f um at a pitch of %.0f um" $count [microns $ring] [microns $pitch]]

# The point at a distance along the ring, from its south-west corner up the
# west strip, then east, down and back west
proc ring_point {distance} {
    global west_x east_x south_y north_y ring_width ring_height
    if {$distance < $ring_height} {
        return [list west $west_x [expr {$south_y + $distance}]]
    }
    set distance [expr {$distance - $ring_height}]
    if {$distance < $ring_width} {
        return [list north [expr {$west_x + $distance}] $north_y]
    }
    set distance [expr {$distance - $ring_width}]
    if {$distance < $ring_height} {
        return [list east $east_x [expr {$north_y - $distance}]]
    }
    set distance [expr {$distance - $ring_height}]
    return [list south [expr {$east_x - $distance}] $south_y]
}

# CLUSTERS
# The spare flops hang on the output of the core clock mux, which clocks the
# top's ungated flops, and the tree builder balances them with the rest.
set clock ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
        set clock [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$clock eq ""} {
    utl::error FLW 63 "no clock mux on core_clk"
}
set enable [[$block findBTerm scan_en] getNet]
set clusters {}
set skipped {}
for {set index 0} {$index < $count} {incr index} {
    lassign [ring_point [expr {$start + $index * $pitch}]] strip x y
    set name spare_${strip}_$index
    set insts [spare_cluster $name $x $y $clock $enable]
    if {$insts eq {}} {
        lappend skipped [format "%s (%.0f, %.0f)" $name [microns $x] [microns $y]]
        continue
    }
    lappend clusters $name $insts
}
utl::info FLW 64 "[expr {[llength $clusters] / 2}] spare clusters, none at [join $skipped {, }]"

global_connect
report_spares $::env(REPORTS_DIR)/spares.rpt $clusters [microns $pitch]

save_stage spares
