source scripts/flat_design.tcl

set insertion_limit 2.7
set skew_limit 0.5
set offset_limit $::env(LANE_OFFSET_LIMIT)
set spread_limit 0.5

set table [list "Corner $corner, mode $mode, times in ns, offset limit $offset_limit ns" \
    [format "%-12s %-4s %-36s %7s %7s %7s %7s %7s" lane edge "capture flop" data clock offset setup hold]]
set failed 0

foreach link {dir ref} {
    # CLOCK
    # Insertion counts from the clock pin of the die, on the late side, and a
    # flop on the falling edge counts from that edge.
    set clock [get_clocks ${link}_fclk]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set root [get_property [get_ports ${link}_fclk] arrival_max_rise]
    set falling {}
    foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
        dict set falling [get_full_name $cell] 1
    }
    set insertions {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set flop [get_full_name [get_cells -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival"
        }
        if {[dict exists $falling $flop]} {
            set arrival [expr {$arrival - $fall_edge}]
        }
        dict set insertions $flop [expr {$arrival - $root}]
    }
    if {[dict size $insertions] == 0} {
        error "${link}_fclk reaches no flop"
    }
    set delays [lsort -real [dict values $insertions]]
    set latest [lindex $delays end]
    set skew [expr {$latest - [lindex $delays 0]}]

    # LANES
    # Each lane has exactly two capture flops, one on each edge of its clock.
    # The data delay runs from the lane pin to the flop's data pin.
    set offsets {}
    set lanes [lsort -dictionary -index 0 [lmap port [get_ports ${link}_data*] {list [get_full_name $port] $port}]]
    foreach {lane port} [concat {*}$lanes] {
        set captures {}
        foreach side {max min} {
            foreach end [find_timing_paths -from $port -path_delay $side \
                    -group_path_count 100 -endpoint_path_count 4] {
                set endpoint [get_property $end endpoint]
                set flop [get_full_name [get_cells -of_objects $endpoint]]
                set edge [expr {[dict exists $falling $flop] ? "fall" : "rise"}]
                set slack [get_property $end slack]
                if {![dict exists $captures $edge $side] || $slack < [dict get $captures $edge $side]} {
                    dict set captures $edge $side $slack
                }
                if {[dict exists $captures $edge flop] && [dict get $captures $edge flop] ne $flop} {
                    error "$lane reaches [dict get $captures $edge flop] and $flop on the $edge edge"
                }
                dict set captures $edge flop $flop
                if {$side eq "max"} {
                    set points [get_property $end points]
                    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    if {![dict exists $captures $edge data] || $data > [dict get $captures $edge data]} {
                        dict set captures $edge data $data
                    }
                }
            }
        }
        foreach edge {rise fall} {
            if {![dict exists $captures $edge max] || ![dict exists $captures $edge min]} {
                error "$lane has no capture flop on the $edge edge"
            }
            set capture [dict get $captures $edge]
            if {![dict exists $insertions [dict get $capture flop]]} {
                error "[dict get $capture flop] is not clocked by ${link}_fclk"
            }
            set clock_delay [dict get $insertions [dict get $capture flop]]
            set offset [expr {[dict get $capture data] - $clock_delay}]
            lappend offsets $offset
            set verdict ""
            if {abs($offset) > $offset_limit || [dict get $capture max] < 0 || [dict get $capture min] < 0} {
                set verdict FAIL
                incr failed
            }
            lappend table [format "%-12s %-4s %-36s %7.3f %7.3f %7.3f %7.3f %7.3f %s" $lane $edge \
                [dict get $capture flop] [dict get $capture data] $clock_delay $offset \
                [dict get $capture max] [dict get $capture min] $verdict]
        }
    }

    # LINK
    set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    foreach {figure value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit \
            spread $spread $spread_limit] {
        set verdict ok
        if {$value > $limit} {
            set verdict FAIL
            incr failed
        }
        lappend table [format "%-4s %s_fclk %s %.3f ns, limit %.1f" $verdict $link $figure $value $limit]
    }
}

# TABLE
lappend table ""
set handle [open $::env(LANE_TABLE) w]
puts $handle [join $table \n]
close $handle
puts [join $table \n]
if {$failed} {
    exit 1
}
