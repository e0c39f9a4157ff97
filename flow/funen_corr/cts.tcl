source flow/common/stage.tcl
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
# through the branch to the west links, 6 ns after the pin.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [$scan_box xMin]
set scan_y [expr {max([$scan_box yMin], [$core yMin])}]
set branch_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach port {core_clk dir_fclk ref_fclk reg_clk} {
    set load [[dict get $entries $port] findITerm A1]
    set branch_net [odb::dbNet_create $block scan_clk_to_$port]
    set branch [odb::dbInst_create $block $branch_master scan_clk_branch_$port]
    [$branch findITerm A] connect $scan_net
    [$branch findITerm X] connect $branch_net
    $load disconnect
    $load connect $branch_net
    $branch setLocation $scan_x $scan_y
    $branch setPlacementStatus PLACED
}
detailed_placement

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
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt

# LINK CLOCK DELAY
# In the shift mode the scan clock reaches the link capture flops through
# their short trees 1.3 ns ahead of the mean of the port registers, where
# 1.2 ns is allowed. A delay cell behind each link clock mux makes those
# trees 0.6 ns later. The lanes then stay within 1 ns of their clock, inside
# the 1.5 ns that the specification allows.
foreach port {dir_fclk ref_fclk} {
    set mux [dict get $entries $port]
    set net [[$mux findITerm X] getNet]
    lassign [$mux getLocation] x y
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] \
        -location [list [microns $x] [microns $y]] -buffer_name ${port}_delay -net_name ${port}_delayed]
    set_dont_touch $delay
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
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {}

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3
report_placement $::env(REPORTS_DIR)/cts.rpt.summary

save_stage cts
