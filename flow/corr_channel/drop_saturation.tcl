source flow/common/stage.tcl
read_corners
read_db $::env(ECO_START)
set_extraction_rules_file $::env(RCX_RULES)
read_modes
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_insts [$block getInsts]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc register {name} {
    set found [get_cells $name]
    if {[llength $found] != 1} {
        utl::error FLW 60 "$name matches [llength $found] registers"
    }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# DROP COUNT REGISTERS
# The counter's sixteen registers and the clear strobe keep their RTL names
# through synthesis and layout.
set counter {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend counter [register "u_dump.u_buffers.drop_count\\\[$bit\\\]*"]
}
set clear [pin_net [register u_regs.drop_count_clear*] Q]

# NEW CELLS
# Each new cell starts on the register that it serves, or between the
# registers of its group, and is legalized into the nearest free sites.
set eco_cells {}
set eco_nets {}
set touched_nets [list $clear]

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

proc add_net {name driver pin} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$driver findITerm $pin] connect $net
    lappend ::eco_nets $net
    return $net
}

# FULL COUNT
# Four NAND4 over the counter's nibbles and a NOR4 give all ones.
set nibbles {}
for {set group 0} {$group < 4} {incr group} {
    set registers [lrange $counter [expr {4 * $group}] [expr {4 * $group + 3}]]
    set nand [add_cell sg13g2_nand4_1 drop_count_ones_$group [centre $registers]]
    foreach register $registers pin {A B C D} {
        [$nand findITerm $pin] connect [pin_net $register Q]
    }
    lappend nibbles [add_net drop_count_ones_n_$group $nand Y]
}
set full_gate [add_cell sg13g2_nor4_1 drop_count_full_gate [centre $counter]]
foreach net $nibbles pin {A B C D} {
    [$full_gate findITerm $pin] connect $net
}
set full [add_net drop_count_full $full_gate Y]

# HOLD
# A full count holds unless the clear strobe is up, since a drop in the
# cycle of a clear still counts one. Each hold gate drives eight multiplexers,
# the fanout limit of the cell library.
set holds {}
for {set half 0} {$half < 2} {incr half} {
    set registers [lrange $counter [expr {8 * $half}] [expr {8 * $half + 7}]]
    set gate [add_cell sg13g2_nor2b_1 drop_count_hold_gate_$half [centre $registers]]
    [$gate findITerm A] connect $clear
    [$gate findITerm B_N] connect $full
    lappend holds [add_net drop_count_hold_$half $gate Y]
}

# NEXT STATE
# Each register's released next state passes through a multiplexer that
# selects the register's own output while the count is held.
set bit 0
foreach register $counter {
    set next [pin_net $register D]
    set output [pin_net $register Q]
    lappend touched_nets $next $output
    set mux [add_cell sg13g2_mux2_1 drop_count_keep_$bit [$register getLocation]]
    [$register findITerm D] disconnect
    [$mux findITerm A0] connect $next
    [$mux findITerm A1] connect $output
    [$mux findITerm S] connect [lindex $holds [expr {$bit / 8}]]
    set held [add_net drop_count_next_$bit $mux X]
    [$register findITerm D] connect $held
    incr bit
}
utl::info FLW 61 "[llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $touched_nets] nets rewired"

# LEGALIZE
# Only the new cells may move. Fill gives way where they land and is laid
# again around them.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
foreach inst $start_insts {
    if {![[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
remove_fillers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies {}
foreach inst $eco_cells {
    set_dont_touch [get_cells [$inst getName]]
    lassign [$inst getLocation] x y
    utl::info FLW 62 [format "%s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# ROUTE
# The rewired nets lose their wires and are routed again with the new ones.
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/drop_saturation_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drop_saturation_antenna.rpt

# FINAL DATABASE
set final $::env(ECO_DIR)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_antennanp} $final/final_pg.v

# CHECKS
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/drop_saturation_final_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins drop_count_keep_*/X] -digits 3
report_checks -path_delay min -through [get_pins drop_count_keep_*/X] -digits 3
report_clock_latency -clock core_clk -digits 3
report_placement $::env(REPORTS_DIR)/drop_saturation.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/drop_saturation_limits.rpt
