# gatesyn tools/synth.tcl DESIGN FILELIST SDC OUTDIR [BLOCK ...]
lassign $argv design filelist sdc out
set blocks [lrange $argv 4 end]
file mkdir $out
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $::env(LIB_FILES)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
}

# Flops stay plain until layout swaps them for sg13g2_sdfrbpq_1, and clock
# gates come from the RTL only.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
proc read_filelist {path} {
    set found {}
    set text [read [set channel [open $path]]]
    close $channel
    foreach line [split $text \n] {
        set line [string trim [regsub {//.*|#.*} $line {}]]
        if {$line eq ""} continue
        if {[regexp {^-f\s+(\S+)} $line -> nested]} {
            lappend found {*}[read_filelist $nested]
        } elseif {[regexp {^\+incdir\+(.+)$} $line -> dirs]} {
            foreach dir [split [string trimright $dirs +] +] {
                read_rtl -include $dir
            }
        } else {
            lappend found $line
        }
    }
    return $found
}

foreach block $blocks {
    read_rtl -blackbox $block
}
read_rtl -top $design {*}[read_filelist $filelist]

# REGISTERS
# Registers keep the RTL's names and polarity, also where two of them are
# equal or constant from reset, so that scan, equivalence and the testbench's
# netlist runs see every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Instantiated clock gates, clock muxes and clock inverters stay as written.
set clock_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_inv_*"]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_memories > $out/memories.rpt
write_netlist $out/netlist.v
