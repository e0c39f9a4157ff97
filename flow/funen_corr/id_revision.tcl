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

# START STATE
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# The nets of the logic in front of a net, and the registers at its inputs
proc cone {net} {
    set nets [dict create]
    set registers {}
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend registers [$inst getName]
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend open [$iterm getNet]
            }
        }
    }
    return [list $nets [lsort -unique $registers]]
}

proc register_bits {registers pattern} {
    set bits {}
    foreach name $registers {
        if {[regexp "^$pattern\\\\?\\\[(\\d+)\\\\?\\\]" $name -> bit]} {
            lappend bits $bit
        }
    }
    return [lsort -integer $bits]
}

# READ DATA REGISTERS
set rdata {}
foreach inst [$block getInsts] {
    if {[regexp {^u_reg_bank\.access_rdata\\?\[(\d+)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
        dict set rdata $bit $inst
    }
}
if {[dict size $rdata] != 32} {
    utl::error FLW 70 "found [dict size $rdata] read data registers, not 32"
}

# ID WORD DECODE
# Release 2.0's ID sets bits 1, 14, 17, 18, 19, 22, 25, 26 and 30. The nets
# that every set bit reads and no clear bit reads hold the decode of word 0.
set id_release 0x464E4002
set common {}
set others [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set nets [lindex [cone [[[dict get $rdata $bit] findITerm D] getNet]] 0]
    if {($id_release >> $bit) & 1} {
        if {$common eq {}} {
            set common $nets
        } else {
            set common [dict filter $common script {name net} {dict exists $nets $name}]
        }
    } else {
        set others [dict merge $others $nets]
    }
}
set word_zero [dict values [dict filter $common script {name net} {expr {![dict exists $others $name]}}]]
if {[llength $word_zero] != 1} {
    utl::error FLW 71 "[llength $word_zero] nets are read by the ID's set bits alone: [lmap net $word_zero {$net getName}]"
}
set word_zero [lindex $word_zero 0]
set word_bits [register_bits [lindex [cone $word_zero] 1] {u_reg_port\.access_address}]
if {$word_bits ne {0 1 2 3 4 5 6 7 8}} {
    utl::error FLW 72 "[$word_zero getName] reads address bits $word_bits, not the word 8:0"
}

# ID SELECT
# A NAND2 of the word decode and the top's access strobe is low exactly for
# an access of ID.
set selects {}
foreach iterm [$word_zero getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
    set other [[$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
    set registers [lindex [cone $other] 1]
    set address [register_bits $registers {u_reg_port\.access_address}]
    if {$address eq {9 10 11} && [lsearch -glob $registers {u_reg_port.access_start*}] >= 0} {
        lappend selects [[$inst findITerm Y] getNet]
    }
}
if {[llength $selects] != 1} {
    utl::error FLW 73 "[llength $selects] NAND2 gates join [$word_zero getName] with the top's access strobe"
}
set id_select [lindex $selects 0]

# The decode net or a buffered copy of it, whichever drives the fewest pins,
# so that the extra load keeps the decode inside the fanout limit of 8.
set select $id_select
foreach iterm [$id_select getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set copy [[$inst findITerm X] getNet]
        if {[llength [$copy getITerms]] < [llength [$select getITerms]]} {
            set select $copy
        }
    }
}
utl::info FLW 74 "word 0 decode [$word_zero getName], ID select [$id_select getName], taken from [$select getName]"

# BIT 0
set flop [dict get $rdata 0]
set next [[$flop findITerm D] getNet]
if {[llength [$next getITerms]] != 2} {
    utl::error FLW 75 "[$next getName] has loads beside [$flop getName]"
}

# SPARE
# The MUX2 of spare_north_5, the cluster between bit 0's register and the
# select's driver. With A0 on the cluster's tie-high net it gives S ? next : 1.
set mux [$block findInst spare_north_5_mux2]
if {$mux eq "NULL"} {
    utl::error FLW 104 "no spare_north_5_mux2"
}
lassign [$flop getLocation] flop_x flop_y
lassign [[[$select getFirstOutput] getInst] getLocation] select_x select_y
lassign [$mux getLocation] spare_x spare_y
set x [expr {($flop_x + $select_x) / 2}]
set y [expr {($flop_y + $select_y) / 2}]
set nearest [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
set cluster [string range [$mux getName] 0 end-5]
set tie [$block findNet ${cluster}_high]
foreach pin {A0 A1 S} {
    if {[[$mux findITerm $pin] getNet] ne $tie} {
        utl::error FLW 76 "[$mux getName]/$pin is not on ${cluster}_high, so the spare is in use"
    }
}
if {[[$mux findITerm X] getNet] ne "NULL"} {
    utl::error FLW 77 "[$mux getName]/X already drives [[[$mux findITerm X] getNet] getName]"
}
utl::info FLW 78 [format "spare %s, %.0f um from the logic" [$mux getName] [microns $nearest]]

# ROUTING LAYERS
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# LOCK
global_route -start_incremental
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}

# CONNECT
# The spare and its tie net are dont_touch and are released only for the
# new connections.
$mux setDoNotTouch 0
$tie setDoNotTouch 0
foreach pin {A1 S} {
    [$mux findITerm $pin] disconnect
}
[$mux findITerm A1] connect $next
[$mux findITerm S] connect $select
set revised [odb::dbNet_create $block id_revision_next]
[$mux findITerm X] connect $revised
[$flop findITerm D] disconnect
[$flop findITerm D] connect $revised
$mux setDoNotTouch 1
$tie setDoNotTouch 1
$revised setDoNotTouch 1
set touched [list $next $select $tie $revised]
utl::info FLW 79 "nets changed: [lmap net $touched {$net getName}]"

# ROUTE
# The changed nets lose their wires and are routed again. Antennas are cured
# with metal bridges alone, so that no cell is added.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/id_revision_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 -droute_end_iter 64 -bridge_antennas -verbose 1

# CELLS
# Every cell keeps its master, place and orientation, and takes its own
# placement status back.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        utl::error FLW 80 "the route added $name"
    }
    lassign [dict get $start $name] master location orient status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        utl::error FLW 81 "$name changed in master, place or orientation"
    }
    $inst setPlacementStatus $status
}
if {[llength [$block getInsts]] != [dict size $start]} {
    utl::error FLW 82 "[llength [$block getInsts]] cells where the start had [dict size $start]"
}
check_placement

# FINAL DATABASE
set final $::env(ECO_DIR)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_antennanp} $final/final_pg.v

# CHECKS
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/id_revision_final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/id_revision_antenna.rpt

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins [$mux getName]/X] -fields {slew cap fanout} -digits 3
report_checks -path_delay min -through [get_pins [$mux getName]/X] -digits 3
report_checks -path_delay max -through [get_pins [$mux getName]/S] -digits 3
report_checks -path_delay min -through [get_pins [$mux getName]/S] -digits 3

# The read data's way into the register port is not changed, and is
# reported beside the new gate's paths.
foreach inst [$block getInsts] {
    if {[regexp {^u_reg_port\.core_rdata\\?\[0\\?\]} [$inst getName]]} {
        set port_register $inst
    }
}
report_checks -path_delay max -from [get_cells [$flop getName]] -to [get_cells [$port_register getName]] -digits 3
report_checks -path_delay min -from [get_cells [$flop getName]] -to [get_cells [$port_register getName]] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/id_revision_limits.rpt
report_placement $::env(REPORTS_DIR)/id_revision.rpt
