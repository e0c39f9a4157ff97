source flow/common/stage.tcl

# DATABASE
read_libraries
read_db $::env(IR_DATABASE)

# INSTANCE POWER
set table [open $::env(IR_DIR)/power.tsv]
set watts [dict create]
while {[gets $table line] >= 0} {
    dict set watts {*}[split $line \t]
}
close $table

# The table's names carry no escapes, the database's do.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
}
if {[llength $missing] > 0} {
    puts "FAIL [llength $missing] instances have no power, [lindex $missing 0] first"
    exit 1
}

# GRID
# Each run feeds one net at the sources of its file. The sources carry the
# supply's voltage, so the drop is read against it. With IR_CURRENTS set,
# each run also writes the current of every wire piece and via.
set runs [open $::env(IR_DIR)/runs.txt]
while {[gets $runs line] >= 0} {
    lassign $line net volts stem
    set currents {}
    if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) ne ""} {
        set currents [list -enable_em -em_outfile $::env(IR_DIR)/$stem.current.csv]
    }
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$stem.vsrc {*}$currents \
        -voltage_file $::env(IR_DIR)/$stem.voltage.csv -error_file $::env(IR_DIR)/$stem.errors.txt
}
close $runs
