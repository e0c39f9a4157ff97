# DATABASE
proc read_libraries {} {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

proc read_constraints {sdc} {
    tee -quiet -variable log [list read_sdc $sdc]
    puts -nonewline $log
    if {[regexp -line {^\[WARNING STA-\d+\].*(not found|does nothing).*$} $log line]} {
        utl::error FLW 1 "$sdc names an object that does not exist: $line"
    }
}

proc open_stage {stage} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_constraints $::env(SDC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
}

# From the clock tree on, every stage times the slow and the fast corner
# together, so that hold is repaired where it is tightest. Estimates follow
# the platform's extraction rules, which sign-off extracts with.
proc read_corners {} {
    define_corners slow fast
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read with the tree marked as built.
proc open_clocked_stage {stage} {
    read_corners
    read_db $::env(RESULTS_DIR)/$stage.odb
    set_extraction_rules_file $::env(RCX_RULES)
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_dont_use $::env(DONT_USE_CELLS)
}

# The same with the shift mode beside the functional one, so that repairs
# also see the scan clock, which joins every clock domain.
proc open_clocked_modes {stage} {
    read_corners
    read_db $::env(RESULTS_DIR)/$stage.odb
    set_extraction_rules_file $::env(RCX_RULES)
    read_modes
    set_dont_use $::env(DONT_USE_CELLS)
}

# Naming the first mode drops the constraints that it held, so the
# functional ones are read after it is named. The shift scenes must stand
# before the shift constraints are read, so that the port budgets find the
# mean clock arrival of the scan clock.
proc read_modes {} {
    set ::clock_tree_built 1
    set_mode func
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
    read_constraints $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    set_mode func
}

proc save_stage {stage} {
    write_db $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
}

# QUERIES
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc microns {dbu} {
    [ord::get_db_block] dbuToMicrons $dbu
}

# CHECKS
proc check_endpoints {} {
    tee -quiet -variable log { check_setup -unconstrained_endpoints -verbose }
    if {[string trim $log] ne ""} {
        puts $log
        utl::error FLW 2 "unconstrained endpoints"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 3 "macro $name is not fixed"
        }
        if {![$core contains [$box getBox]]} {
            utl::error FLW 4 "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 5 "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
                [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
                utl::error FLW 6 "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# Before placement the grid check leaves out the cells, which are not on rows yet.
proc check_supplies {{stage -floorplanning}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                utl::error FLW 7 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$stage
    }
}

# REPORTS
# Utilization counts standard cells over the rows that macros and halos
# leave, which is the specification's measure.
proc report_placement {file} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set lines [list \
        "cells $cells" \
        [format "cell_area_um2 %.0f" $cell_area] \
        [format "row_area_um2 %.0f" $row_area] \
        [format "utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]] \
        [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $file.paths
    report_checks -path_delay min -group_path_count 3 -digits 3 >> $file.paths
}
