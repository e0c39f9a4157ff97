# INPUTS
# The top is read flat with all four partitions, and a partition alone when
# its own constraints are checked.
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc constraints/$design.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
set netlists [list $::env(CHANNEL_NETLIST)]
set parasitics [list $::env(CHANNEL_SPEF)]
if {$design eq "funen_corr"} {
    set netlists [list $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST)]
    set parasitics [list $::env(TOP_SPEF) $::env(CHANNEL_SPEF)]
}
foreach file [concat $sdc $netlists $parasitics $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# LIBRARIES
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# NETLISTS
# The partition is read as its netlist, so every copy is timed through its
# own cells and no timing model stands in for it. The hierarchy is kept, so
# each copy takes the partition's parasitics under its instance name.
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $design
set partitions {}
if {$design eq "funen_corr"} {
    set partitions [get_cells -filter "ref_name =~ corr_channel*" u_chan?]
    if {[llength $partitions] != 4} {
        error "expected four partitions, found [llength $partitions]"
    }
}

# PARASITICS
read_spef [lindex $parasitics 0]
foreach partition $partitions {
    read_spef -path [get_full_name $partition] [lindex $parasitics 1]
}
# An output with no net, such as a spare gate's, has no wire to annotate and
# is left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> listed pins partial]} {
    error "the parasitic annotation report was not read"
}
set unannotated 0
set open 0
foreach name [split [string trim $pins] \n] {
    if {[llength [get_nets -quiet -of_objects [get_pins [string trim $name]]]] == 0} {
        incr open
    } else {
        incr unannotated
    }
}
puts "$unannotated unannotated drivers, $partial partially unannotated, $open open outputs left out"
if {$unannotated > 0} {
    error "$unannotated drivers have no parasitics"
}

# CONSTRAINTS
# Timing follows sign-off: on-chip variation, propagated clocks, and
# recovery, removal and clock gating checks.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# DELAY LINE READ
# The top's constraints see each partition as a block, so the partition's
# two-cycle read of its 1024x16s (make prove-delay-read) is set again under
# each partition instance. The partition's own constraints set it in func.
if {$mode eq "func"} {
    foreach partition $partitions {
        set read_banks [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x16_c2_bm_bist" [get_full_name $partition]/*]
        if {[llength $read_banks] != 2} {
            error "expected two 1024x16s in [get_full_name $partition], found [llength $read_banks]"
        }
        set_multicycle_path 2 -setup -from $read_banks
        set_multicycle_path 1 -hold -from $read_banks
    }
}
