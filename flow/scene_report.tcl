# Reports by mode and corner

proc report_scenes {prefix} {
    set file [open $prefix.scenes.rpt w]
    puts $file [format "%-12s %9s %9s %9s %9s" scene setup_ns tns_ns hold_ns hold_tns_ns]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set setup [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        set hold [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        set setup_tns 0.0
        foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set setup_tns [expr {$setup_tns + [$path slack]}]
        }
        set hold_tns 0.0
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set hold_tns [expr {$hold_tns + [$path slack]}]
        }
        puts $file [format "%-12s %9.3f %9.3f %9.3f %9.3f" $scene [expr {1e9 * [$setup slack]}] [expr {1e9 * $setup_tns}] \
            [expr {1e9 * [$hold slack]}] [expr {1e9 * $hold_tns}]]
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $prefix.$scene.setup.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format end > $prefix.$scene.hold.rpt
    }
    close $file
    puts [exec cat $prefix.scenes.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
    report_clock_latency > $prefix.latency.rpt
    report_clock_skew > $prefix.skew.rpt
    puts [exec cat $prefix.latency.rpt $prefix.skew.rpt]
}
