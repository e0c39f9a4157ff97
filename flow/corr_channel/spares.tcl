source flow/common/stage.tcl
source flow/common/spares.tcl
open_stage place_global
check_spare_masters
set block [ord::get_db_block]

# GRID
# One cluster for each tile of 150 x 150 um, at the tile's centre, on a grid
# centred on the core. A point inside a macro or its halo finds no row and
# gets no cluster. On the 1380 x 1062 um core that leaves 45 clusters, whose
# 315 spares are about 1% of the partition's 30,000 cells.
set pitch 150.0
set core [$block getCoreArea]
set columns [expr {max(1, round([microns [$core dx]] / $pitch))}]
set rows [expr {max(1, round([microns [$core dy]] / $pitch))}]
set first_x [expr {[microns [$core xMin]] + ([microns [$core dx]] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[microns [$core yMin]] + ([microns [$core dy]] - ($rows - 1) * $pitch) / 2}]

# CLUSTERS
# The spare flops hang on the core_clk port's net, as the ungated flops do,
# and the tree builder balances them with the rest.
set clock [[$block findBTerm core_clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
set clusters {}
set skipped {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set name spare_${column}_$row
        set insts [spare_cluster $name [$block micronsToDbu $x] [$block micronsToDbu $y] $clock $enable]
        if {$insts eq {}} {
            lappend skipped [format "%s (%.0f, %.0f)" $name $x $y]
            continue
        }
        lappend clusters $name $insts
    }
}
utl::info FLW 61 "[expr {[llength $clusters] / 2}] spare clusters on a grid of $columns x $rows, none at [join $skipped {, }]"

global_connect
report_spares $::env(REPORTS_DIR)/spares.rpt $clusters $pitch

save_stage spares
