# LIMITS
# The constraints are read as text first, since only set_max_transition
# -clock_path sets a limit here, and without one there is nothing to measure.
set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set sdc constraints/$design.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

set limits {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path\y} $line]} {
        continue
    }
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*$} $line -> value]} {
        lappend limits * $value
    } elseif {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s+\{?([\w\s*]+?)\}?\]\s*$} $line -> value names]} {
        foreach name $names {
            lappend limits $name $value
        }
    } else {
        error "clock-path slew limit not read: $line"
    }
}
if {![llength $limits]} {
    puts "$sdc sets no clock-path slew limit, so there is nothing to measure"
    exit 0
}

source scripts/flat_design.tcl

# CLOCK PINS
# Every pin that carries a clock, from the ports through buffers, gates and
# muxes to the register and SRAM clock pins. The pins of the partitions'
# boundaries carry no slew of their own and are left out.
set checked 0
set over {}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
        foreach {pattern value} $limits {
            if {[string match $pattern [get_name $clock]] && ($limit eq "" || $value < $limit)} {
                set limit $value
            }
        }
    }
    if {$limit eq ""} {
        continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
        lappend over [list $slew $limit [get_full_name $pin]]
    }
}
if {!$checked} {
    error "no clock pin was found under the limits $limits"
}

foreach pin [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "FAIL slew %.3f ns, limit %.3f, at %s" {*}$pin]
}
puts "[llength $over] of $checked clock pins over their slew limit in $mode at $corner"
if {[llength $over]} {
    exit 1
}
