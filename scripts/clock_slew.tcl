# LIMITS
# The constraints are read as text first, since only set_max_transition
# -clock_path sets a limit here. A level whose constraints set none fails,
# because its trees would then go unmeasured.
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
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*(;\s*#.*)?$} $line -> value]} {
        lappend limits * $value
    } elseif {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s+\{?([\w\s*]+?)\}?\]\s*(;\s*#.*)?$} $line -> value names]} {
        foreach name $names {
            lappend limits $name $value
        }
    } else {
        error "clock-path slew limit not read: $line"
    }
}
if {![llength $limits]} {
    puts "FAIL $sdc sets no clock-path slew limit"
    exit 1
}

source scripts/flat_design.tcl

# CLOCK PINS
# Every pin that carries a clock, from the ports through buffers, gates and
# muxes to the register and SRAM clock pins. The pins of the partitions'
# boundaries carry no slew of their own and are left out.
set pins [get_pins -hierarchical -filter "is_hierarchical == 0" *]
foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
}

set checked 0
set unlimited {}
set worst {}
set over {}
foreach pin $pins {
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
        lappend unlimited [get_full_name $pin]
        continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    set entry [list $slew $limit [get_full_name $pin] [get_name [get_property $pin clocks]]]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst $entry
    }
    if {$slew > $limit} {
        lappend over $entry
    }
}
if {!$checked} {
    error "no clock pin was found under the limits $limits"
}

# A clock pin that no limit covers stays unmeasured, so it fails too.
foreach name [lrange $unlimited 0 19] {
    puts "FAIL no clock-path slew limit at $name"
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "FAIL slew %.3f ns, limit %.3f, at %s (%s)" {*}$entry]
}
puts [format "worst clock pin slew %.3f ns, limit %.3f, at %s (%s)" {*}$worst]
puts "[llength $over] of $checked clock pins over their slew limit, [llength $unlimited] without one, in $mode at $corner"
if {[llength $over] || [llength $unlimited]} {
    exit 1
}
