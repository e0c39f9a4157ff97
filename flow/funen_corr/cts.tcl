source flow/common/stage.tcl
source flow/funen_corr/channels.tcl
read_corners
read_db $::env(RESULTS_DIR)/place.odb
set_extraction_rules_file $::env(RCX_RULES)
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK ENTRY
# Each clock mux moves next to its clock pin, so that every tree starts at
# the edge. Global placement pulls the muxes towards their loads, which left
# the core clock trunk running past the centre to the north strip and back.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {core_clk dir_fclk ref_fclk reg_clk} {
    set muxes {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0"} {
            lappend muxes [$iterm getInst]
        }
    }
    if {[llength $muxes] != 1} {
        utl::error FLW 20 "$port drives [llength $muxes] clock muxes, not one"
    }
    set mux [lindex $muxes 0]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set master [$mux getMaster]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    dict set entries $port $mux
}

# SCAN CLOCK BRANCHES
# The scan clock gets a branch of its own from its pin to each clock mux.
# As one net, repair buffered it as a tree that reached the core clock mux
# through the branch to the west links, 6 ns after the pin. The branch to
# the register clock mux starts with two delay cells, since its short tree
# took the scan clock to the register port 1.32 ns ahead of the mean of the
# port registers, where 1.2 ns is allowed. A buffer follows them, because a
# delay cell's edge is too slow for the clock-path slew limit on a long wire.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [$scan_box xMin]
set scan_y [expr {max([$scan_box yMin], [$core yMin])}]
set branch_cells [dict create core_clk sg13g2_buf_4 dir_fclk sg13g2_buf_4 ref_fclk sg13g2_buf_4 \
    reg_clk {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_4}]
foreach port {core_clk dir_fclk ref_fclk reg_clk} {
    set load [[dict get $entries $port] findITerm A1]
    set net $scan_net
    set index 0
    foreach cell [dict get $branch_cells $port] {
        set next [odb::dbNet_create $block scan_clk_to_${port}_$index]
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_clk_branch_${port}_$index]
        [$branch findITerm A] connect $net
        [$branch findITerm X] connect $next
        $branch setLocation $scan_x $scan_y
        $branch setPlacementStatus PLACED
        set_dont_touch [$branch getName]
        set net $next
        incr index
    }
    $load disconnect
    $load connect $net
    $net rename scan_clk_to_$port
}

# UNLOADED SCAN CLOCK BUFFERS
# Repair at placement buffered the scan clock as one net. The buffers that
# fed the muxes now drive nothing, and a driver without a load has no
# parasitics at sign-off, so they are removed from the leaves back.
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set tree {}
set front [list $scan_net]
while {[llength $front] > 0} {
    set next_front {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match scan_clk_branch_* [$inst getName]]} {
                continue
            }
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            lappend tree $inst
            lappend next_front [[$inst findITerm X] getNet]
        }
    }
    set front $next_front
}
foreach inst [lreverse $tree] {
    set output [[$inst findITerm X] getNet]
    if {[unloaded $output]} {
        puts "removed [$inst getName], which drove nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
detailed_placement
keep_channels_clear

# The tree builder and the repairs would otherwise move the muxes back.
foreach mux [dict values $entries] {
    $mux setPlacementStatus FIRM
}

# CLOCK TREES
# The tree builder takes each partition's own tree, which its timing view
# gives as the clock tree path of its clock pin, into the balance of the core
# clock. Leaves drive eight sinks at most, for the Liberty fanout limit. A
# limit on the distance between buffers is left out, because the builder then
# strung weak buffers along the channels and the core clock reached the
# partition pins 1.1 ns later.
#
# The core and bus trees aim at 0.12 ns, a fifth inside the constraints'
# clock-path limit. With the limit alone the long branches along the strips
# came to 0.144 ns at sign-off, and small changes to the builder's options
# took them to 0.157 and 0.195 ns. The builder applies the tightest limit to
# every tree of one build, and the link trees at 0.12 ns came out 0.25 ns
# later, which moved the zenith lanes past their 1.5 ns window. The link
# trees are short, so they are built on their own at the limit. The modes
# read below restore the limit for the repairs.
#
# Only the upper half of each tree's levels gets the double-spacing rule.
# Left to the builder, every level above the registers had it (707 nets), and
# 30 of the 285 nets that cross the north strip beside the vertical channel's
# mouth were such clock nets, each taking about two tracks. The strip was
# 46 tracks over at global route there (run R41), and with half of the
# levels nothing was over (run R44).
proc entry_nets {ports} {
    global entries
    set names {}
    foreach port $ports {
        lappend names [[[[dict get $entries $port] findITerm X] getNet] getName]
    }
    return $names
}

# GATE DRIVERS
# A net behind a clock gate gets a tree only when it is named, and every gate
# of the top is on the core clock. A gate is too weak to drive the leaves of
# its tree, which spread over a few hundred microns: in the first top with
# gates they reached 0.26 ns, where 0.15 ns is the limit. Each gate therefore
# drives a buf_8 beside it, and its tree starts at that buffer.
set gated_nets {}
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set driver [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [microns $x] [microns $y]] -buffer_name gate_driver_$index -net_name gated_clock_$index]
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]]
    incr index
}
utl::info FLW 43 "$index clock gates with a driver"

# The trees behind the gates are built first, so that the core tree then
# balances each gate with the delay of its own tree. Built in one pass with
# the core tree, the gated registers came 0.6 to 0.8 ns after the others
# (run R24). The builder strung the leaves of a gate's tree up to 450 um from
# its root with no buffer between, and they reached 0.25 ns, so these trees
# have a buffer at least every 40 rows.
estimate_parasitics -placement
set_max_transition -clock_path 0.12 [all_clocks]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr half -distance_between_buffers 152 -clk_nets $gated_nets
report_cts -out_file $::env(REPORTS_DIR)/cts_gated.rpt

# The builder left a few gates' registers on their driver alone (17 in the
# first trial), over the Liberty fanout limit of 8. Such loads are split into
# leaves of at most eight along x, each with a buf_4 at its centre.
set leaf 0
foreach name $gated_nets {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [$iterm getName /]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $group {
            lassign $load x y pin
            incr sum_x $x
            incr sum_y $y
            lappend pins $pin
        }
        set location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $pins -location $location \
            -buffer_name gate_leaf_$leaf -net_name gate_leaf_net_$leaf
        incr leaf
    }
}
utl::info FLW 44 "$leaf leaves split from gates' drivers"
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr half -clk_nets [entry_nets {core_clk reg_clk}]
report_cts -out_file $::env(REPORTS_DIR)/cts_core.rpt

set_max_transition -clock_path 0.15 [all_clocks]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr half -clk_nets [entry_nets {dir_fclk ref_fclk}]
report_cts -out_file $::env(REPORTS_DIR)/cts_links.rpt

# LINK CLOCK DELAY
# In the shift mode the scan clock reaches the link capture flops through
# their short trees well ahead of the mean of the port registers, where
# 1.2 ns is allowed. A delay cell behind each link clock mux makes those
# trees about 0.6 ns later. The delay cell is weak, and with the tree's root
# as its load its edge reached 0.17 ns, so a buf_4 and a buf_8 follow it.
# With the buf_8 alone the flops were still 1.201 ns ahead. The buf_4 brings
# that to 1.14 ns. The lanes keep up with the later clocks through their own
# delay cells, which the placement stage inserted. Each buffer goes in right
# behind the delay cell, so the one inserted last drives the other.
foreach port {dir_fclk ref_fclk} {
    set mux [dict get $entries $port]
    set net [[$mux findITerm X] getNet]
    lassign [$mux getLocation] x y
    set location [list [microns $x] [microns $y]]
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] \
        -location $location -buffer_name ${port}_delay -net_name ${port}_delayed]
    set cells [list $delay]
    foreach cell {sg13g2_buf_8 sg13g2_buf_4} {
        set delayed [get_nets -of_objects [get_pins -of_objects $delay -filter "direction == output"]]
        lappend cells [insert_buffer -buffer_cell $cell -net [get_full_name $delayed] \
            -location $location -buffer_name ${port}_delay_drive -net_name ${port}_driven]
    }
    set_dont_touch $cells
}

# CONSTRAINTS AGAIN
# Port budgets now count from the mean arrival at the flops. Repairs see the
# shift mode too, where the scan clock joins the clock domains.
read_modes
estimate_parasitics -placement
report_clock_latency -digits 3

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# LEGALIZE
detailed_placement
keep_channels_clear
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {}

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3
report_placement $::env(REPORTS_DIR)/cts.rpt.summary

save_stage cts
