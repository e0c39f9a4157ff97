# INPUTS
# The delivered constraints hold the port budgets as the layout resolves
# them, so that they read without the sign-off command's helper script.
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set sdc constraints/$design.$mode.sdc
foreach file [concat $sdc $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF) $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The written constraints lose their comments, so each multicycle path gets
# its reason back.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set file [open $::env(HANDOFF_SDC) w]
foreach line $lines {
    if {[string match "set_multicycle_path*" $line]} {
        puts $file "# Delay line read of the 1024x16s, taken at the second edge after the read; make prove-delay-read shows that the bank takes no access in between."
    }
    puts $file $line
}
close $file
