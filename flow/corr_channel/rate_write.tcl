source flow/common/stage.tcl
read_corners
read_db $::env(ECO_START)
set_extraction_rules_file $::env(RCX_RULES)
read_modes
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# QUERIES
# The database keeps the netlist's escapes in its names, so names are
# compared without them.
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc input_nets {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found [$iterm getNet]
        }
    }
    return $found
}

# The registers whose outputs reach the net through at most depth gates. A
# cone that is deeper than that returns a "?" among them.
proc fanin_registers {net depth} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
        return [list port:[plain_name $net]]
    }
    if {[[$inst getMaster] isSequential]} {
        return [list [plain_name $net]]
    }
    if {$depth == 0} {
        return ?
    }
    set found {}
    foreach input [input_nets $inst] {
        lappend found {*}[fanin_registers $input [expr {$depth - 1}]]
    }
    return [lsort -unique $found]
}

# The gates of the given master within depth gates ahead of the net
proc fanin_gates {net depth pattern} {
    set inst [driver $net]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $depth == 0} {
        return {}
    }
    set found {}
    if {[string match $pattern [[$inst getMaster] getName]]} {
        lappend found $inst
    }
    foreach input [input_nets $inst] {
        lappend found {*}[fanin_gates $input [expr {$depth - 1}] $pattern]
    }
    return [lsort -unique $found]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# DOUBLING
# The double of the reflected code is the D input of second_advance, which
# takes it unchanged. The same net feeds the double spacing and the offset.
set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_tracker.second_advance$*} [plain_name $inst]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    utl::error FLW 90 "[llength $flops] registers match u_tracker.second_advance"
}
set doubling [[[lindex $flops 0] findITerm D] getNet]
set doubling_gate [driver $doubling]
if {$doubling_gate eq "NULL" || [[$doubling_gate getMaster] isSequential]} {
    utl::error FLW 91 "[$doubling getName] is not driven by a gate"
}
set doubling_loads [sinks $doubling]
if {[llength $doubling_loads] != 4} {
    utl::error FLW 92 "[$doubling getName] has [llength $doubling_loads] loads, where the release had 4"
}
foreach iterm $doubling_loads {
    utl::info FLW 93 "doubling [$doubling getName] load [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# DOUBLE FOR THE SPACING COUNT
# Synthesis built the double again for bit 0 of the spacing count, from the
# doubling gate's comparator input and the count's upper bits, instead of
# taking the doubling net. That gate is the one other reader of a doubling
# gate input that also reads a net of the spacing count alone.
proc spacing_only {net} {
    set registers [fanin_registers $net 4]
    if {$registers eq {}} {
        return 0
    }
    foreach register $registers {
        if {![string match {u_tracker.double_wait\[*} $register]} {
            return 0
        }
    }
    return 1
}

set rebuilt {}
foreach input [input_nets $doubling_gate] {
    foreach iterm [sinks $input] {
        set inst [$iterm getInst]
        if {$inst eq $doubling_gate} continue
        foreach other [input_nets $inst] {
            if {$other ne $input && [spacing_only $other]} {
                lappend rebuilt $iterm
                break
            }
        }
    }
}
if {[llength $rebuilt] != 1} {
    utl::error FLW 101 "[llength $rebuilt] gates rebuild the double beside the doubling gate, where the release had 1"
}
set rebuilt [lindex $rebuilt 0]
set comparator [$rebuilt getNet]
utl::info FLW 102 "double rebuilt at [plain_name [$rebuilt getInst]]/[[$rebuilt getMTerm] getName] from [$comparator getName]"

# CODE_STEP WRITE
# The CODE_STEP registers load through a select whose hold side is
# NAND(write strobe, address decode). Such a NAND2 depends on the registered
# select, write and all nine address bits, and on nothing else.
set step_registers {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.code_step\[*} [plain_name $inst]] && [[$inst getMaster] isSequential]} {
        lappend step_registers $inst
    }
}
if {[llength $step_registers] != 32} {
    utl::error FLW 94 "[llength $step_registers] CODE_STEP registers, not 32"
}
set bus_registers {cfg_sel_q cfg_write_q}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend bus_registers "cfg_addr_q\[$bit\]"
}
set bus_registers [lsort $bus_registers]
set step_write_gates {}
foreach register $step_registers {
    foreach gate [fanin_gates [[$register findITerm D] getNet] 4 sg13g2_nand2_*] {
        set output [[$gate findITerm Y] getNet]
        if {[fanin_registers $output 8] eq $bus_registers} {
            lappend step_write_gates $gate
        }
    }
}
set step_write_gates [lsort -unique $step_write_gates]
if {$step_write_gates eq {}} {
    utl::error FLW 95 "no NAND2 of the bus strobe and address ahead of the CODE_STEP registers"
}
foreach gate $step_write_gates {
    utl::info FLW 96 "CODE_STEP write, inverted: [plain_name $gate] drives [[[$gate findITerm Y] getNet] getName]"
}

# SPARE CLUSTER
# The NAND2 and inverter of spare_8_3, the cluster beside the doubling gate
# and its four loads. Both must still be tied and open.
set cluster spare_8_3
set sum_x 0
set sum_y 0
set doubling_cells [concat $doubling_gate [lmap iterm $doubling_loads {$iterm getInst}]]
foreach inst $doubling_cells {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $doubling_cells]}]
set centre_y [expr {$sum_y / [llength $doubling_cells]}]

proc unused {inst output} {
    if {[[$inst findITerm $output] getNet] ne "NULL"} {
        return 0
    }
    foreach net [input_nets $inst] {
        if {![string match spare_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

set nand [$block findInst ${cluster}_nand2]
set inverter [$block findInst ${cluster}_inv]
if {$nand eq "NULL" || $inverter eq "NULL"} {
    utl::error FLW 97 "$cluster has no NAND2 or no inverter"
}
if {![unused $nand Y] || ![unused $inverter Y]} {
    utl::error FLW 103 "the NAND2 or inverter of $cluster is in use"
}
set cluster_reach [expr {max([distance $nand $centre_x $centre_y], [distance $inverter $centre_x $centre_y])}]
utl::info FLW 98 [format "spare cluster %s, %.1f um from the doubling logic" $cluster [microns $cluster_reach]]

# Of the equal NAND2s the one nearest the spare NAND2 gives the shortest wire.
lassign [$nand getLocation] nand_x nand_y
set step_write_gate [lindex $step_write_gates 0]
foreach gate $step_write_gates {
    if {[distance $gate $nand_x $nand_y] < [distance $step_write_gate $nand_x $nand_y]} {
        set step_write_gate $gate
    }
}
set step_write_n [[$step_write_gate findITerm Y] getNet]
utl::info FLW 99 "CODE_STEP write taken from [plain_name $step_write_gate] ([$step_write_n getName], [llength [sinks $step_write_n]] loads)"

# REWIRE
# Every cell stays where it is. The spares and their tie nets are dont_touch,
# which the database enforces on each connection, so that is lifted while
# they are rewired and set again after.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set tie_nets [lsort -unique [concat [input_nets $nand] [input_nets $inverter]]]
foreach object [concat $nand $inverter $tie_nets] {
    $object setDoNotTouch 0
}
foreach iterm [concat [$nand getITerms] [$inverter getITerms]] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
[$nand findITerm A] connect $doubling
[$nand findITerm B] connect $step_write_n
set doubling_n [odb::dbNet_create $block eco_doubling_n]
[$nand findITerm Y] connect $doubling_n
[$inverter findITerm A] connect $doubling_n
set doubling_new [odb::dbNet_create $block eco_doubling]
[$inverter findITerm Y] connect $doubling_new
foreach iterm $doubling_loads {
    $iterm disconnect
    $iterm connect $doubling_new
}

# The comparator's term at the rebuilt double counts only on a pair taken
# with the spacing count at zero. There the NAND2 is low exactly when the
# pair doubles under the new rule, as the comparator was under the old one.
$rebuilt disconnect
$rebuilt connect $doubling_n
foreach object [concat $nand $inverter $tie_nets] {
    $object setDoNotTouch 1
}
set touched [concat $doubling $step_write_n $comparator $doubling_n $doubling_new $tie_nets]
utl::info FLW 100 "rewired [llength $touched] nets: [join [lmap net $touched {$net getName}] {, }]"

# ROUTE
# The touched nets lose their wires and are routed again with the new ones.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/rate_write_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/rate_write_antenna.rpt

dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
check_placement
check_supplies {}

# FINAL DATABASE
set final $::env(ECO_DIR)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_antennanp} $final/final_pg.v

# CHECKS
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/rate_write_final_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins ${cluster}_inv/Y] -digits 3
report_checks -path_delay min -through [get_pins ${cluster}_inv/Y] -digits 3
report_clock_latency -clock core_clk -digits 3
report_placement $::env(REPORTS_DIR)/rate_write.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/rate_write_limits.rpt
