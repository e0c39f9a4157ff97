source flow/common/stage.tcl

# DATABASE
read_libraries
read_db $::env(POWER_DATABASE)
read_constraints $::env(SDC_FILE)

# PARASITICS
# Placed and clock tree stages have no wires yet, so their nets are
# estimated from placement by the platform's extraction rules.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set_extraction_rules_file $::env(RCX_RULES)
    estimate_parasitics -placement
}
if {$::env(POWER_STAGE) ne "place"} {
    set_propagated_clock [all_clocks]
}

# ACTIVITY
# POWER_BEGIN_NS starts the reading later in the dump, which counts in its
# own time unit.
set window {}
if {[info exists ::env(POWER_BEGIN_NS)]} {
    set dump [open $::env(POWER_VCD)]
    set header [read $dump 4096]
    close $dump
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
        utl::error FLW 70 "$::env(POWER_VCD) has no timescale in its header"
    }
    set steps_per_ns [expr {1.0 / ($count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]
    set window [list -begin_time [expr {round($::env(POWER_BEGIN_NS) * $steps_per_ns)}]]
}
read_vcd -scope $::env(POWER_SCOPE) {*}$window $::env(POWER_VCD)

# PER INSTANCE TABLE
proc write_instances {file_name instances} {
    set table [open $file_name w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach instance $instances {
        set figures [sta::instance_power $instance [sta::cmd_scene]]
        puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$figures] \t]
    }
    close $table
}

set instances [sta::network_leaf_instances]
write_instances $::env(POWER_DIR)/instances.tsv $instances
tee -file $::env(POWER_DIR)/power.rpt {report_power -digits 4}

# UNANNOTATED PINS
set pins 0
set unannotated [open $::env(POWER_DIR)/unannotated.txt w]
foreach instance $instances {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "vcd"} {
            puts $unannotated [get_full_name $pin]
        }
    }
}
close $unannotated
set missing [exec wc -l < $::env(POWER_DIR)/unannotated.txt]
puts "POWER pins $pins unannotated $missing"

# FLOP CLOCK PINS
# A second estimate holds every pin of every register but its clock at zero
# activity. What a register draws then is the power of its clock pin, and the
# difference to the first estimate is the power of its data.
set registers [get_cells -quiet [all_registers -edge_triggered]]
foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} {
            continue
        }
        set_power_activity -pins $pin -activity 0 -duty 0
    }
}
write_instances $::env(POWER_DIR)/registers_clock_only.tsv $registers
puts "POWER registers [llength $registers]"
