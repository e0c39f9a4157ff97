source scripts/flat_design.tcl

set insertion_limit 5.1
set skew_limit 0.8
set sram_lead_limit 0.3

# SINKS
# Every flop and SRAM clock pin that core_clk reaches, in the top and in each
# partition. Insertion counts from the core_clk pin, on the late side, and a
# flop on the falling edge counts from that edge.
set clock [get_clocks core_clk]
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
set root [get_property [get_ports core_clk] arrival_max_rise]
set falling {}
foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [get_full_name $pin] 1
}

set sinks {}
set spares_reached {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "$name has no clock arrival"
    }
    if {[dict exists $falling $name]} {
        set arrival [expr {$arrival - $fall_edge}]
    }
    set placement top
    regexp {^(u_chan\d)/} $name -> placement
    set kind flop
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind sram
    }
    dict lappend sinks $placement/$kind [list [expr {$arrival - $root}] $name]
    if {[string match spare_*_flop [get_name [get_cells -of_objects $pin]]]} {
        dict incr spares_reached $placement
    }
}

# SPARE FLOPS
# Every spare flop must be a sink of the tree like the flops beside it.
set spares_present {}
foreach cell [get_cells -hierarchical spare_*_flop] {
    set placement top
    regexp {^(u_chan\d)/} [get_full_name $cell] -> placement
    dict incr spares_present $placement
}

# TABLE
puts [format "%-8s %6s %6s %8s %8s %6s %8s %8s" placement flops spares earliest latest srams earliest latest]
set all {}
set worst_lead {-inf ""}
foreach placement {top u_chan0 u_chan1 u_chan2 u_chan3} {
    if {![dict exists $sinks $placement/flop]} {
        error "core_clk reaches no flop in $placement"
    }
    set flops [lsort -real -index 0 [dict get $sinks $placement/flop]]
    set srams {}
    if {[dict exists $sinks $placement/sram]} {
        set srams [lsort -real -index 0 [dict get $sinks $placement/sram]]
    }
    if {$placement ne "top" && [llength $srams] == 0} {
        error "core_clk reaches no SRAM in $placement"
    }
    lappend all {*}$flops {*}$srams

    set mean [expr {[tcl::mathop::+ {*}[lmap sink $flops {lindex $sink 0}]] / [llength $flops]}]
    foreach sram $srams {
        set lead [expr {$mean - [lindex $sram 0]}]
        if {$lead > [lindex $worst_lead 0]} {
            set worst_lead [list $lead [lindex $sram 1]]
        }
    }
    set sram_range [list - -]
    if {[llength $srams]} {
        set sram_range [list [format %.3f [lindex $srams 0 0]] [format %.3f [lindex $srams end 0]]]
    }
    set spares [expr {[dict exists $spares_reached $placement] ? [dict get $spares_reached $placement] : 0}]
    puts [format "%-8s %6d %6d %8.3f %8.3f %6d %8s %8s" $placement [llength $flops] $spares \
        [lindex $flops 0 0] [lindex $flops end 0] [llength $srams] {*}$sram_range]
}

# TARGETS
set all [lsort -real -index 0 $all]
set earliest [lindex $all 0]
set latest [lindex $all end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set failed 0
foreach {figure value limit where} [list \
        insertion [lindex $latest 0] $insertion_limit [lindex $latest 1] \
        skew $skew $skew_limit "[lindex $earliest 1] to [lindex $latest 1]" \
        sram_lead [lindex $worst_lead 0] $sram_lead_limit [lindex $worst_lead 1]] {
    set verdict ok
    if {$value > $limit} {
        set verdict FAIL
        incr failed
    }
    puts [format "%-4s core_clk %s %.3f ns, limit %.1f, at %s" $verdict $figure $value $limit $where]
}
set reached [tcl::mathop::+ 0 {*}[dict values $spares_reached]]
set present [tcl::mathop::+ 0 {*}[dict values $spares_present]]
set verdict ok
if {$present == 0 || $reached != $present} {
    set verdict FAIL
    incr failed
}
puts [format "%-4s core_clk spares %d of %d spare flops are sinks" $verdict $reached $present]
if {$failed} {
    exit 1
}
