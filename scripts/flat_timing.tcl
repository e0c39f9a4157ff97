source scripts/flat_design.tcl

# SLACK
set failed 0
foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%s %s %s wns %.3f ns tns %.3f ns" $check $mode $corner $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
        puts [format "FAIL %s slack %.3f ns in %s at %s" $check $worst $mode $corner]
        incr failed
    }
}
if {$failed} {
    exit 1
}
puts "flat timing met in $mode at $corner"
