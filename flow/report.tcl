# Stage reports

proc unit_of {pin} {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[regexp {^([^.]+)\.} $inst -> unit]} { return $unit }
    return top
}

proc report_stage {prefix} {
    # Summarize slack and design rules
    set file [open $prefix.timing.rpt w]
    puts $file [format "wns_ns %.3f" [sta::worst_slack -max]]
    puts $file [format "tns_ns %.3f" [sta::total_negative_slack -max]]
    puts $file [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
    puts $file [format "cell_area_um2 %.0f" [expr {1e12 * [rsz::design_area]}]]
    close $file
    report_wns
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $prefix.endpoints.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew} -digits 3 > $prefix.paths.rpt

    # Report the worst path into each unit
    set ends {}
    foreach pin [all_registers -data_pins] {
        dict lappend ends [unit_of [get_full_name $pin]] $pin
    }
    set file [open $prefix.units.rpt w]
    foreach unit [lsort [dict keys $ends]] {
        set paths [find_timing_paths -path_delay max -to [dict get $ends $unit] -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        puts $file [format "%-18s %8.3f  %s -> %s" $unit [expr {1e9 * [$path slack]}] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    close $file
    puts [exec cat $prefix.units.rpt]
    report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
        -group_path_count 1 > $prefix.worst.rpt
}


proc report_regions {prefix} {
    # Find the memory rows by the wrapper names
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        regexp {(u_[a-z_]+[0-9]*)[./]u_sram$} [$inst getName] -> leaf
        set group [expr {[regexp {hist|table} $leaf] ? "fir" : "resampler"}]
        set row [expr {[regexp {even|table[0-3]$} $leaf] ? "lower" : "upper"}]
        dict lappend rows $group,$row [$inst getBBox]
    }
    proc edge {boxes side} {
        set values [lmap box $boxes { $box $side }]
        expr {$side in {xMax yMax} ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
    }
    set core [$block getCoreArea]
    set band [expr {round(0.9 * [[$block getDieArea] dy])}]
    set east [edge [concat [dict get $rows fir,lower] [dict get $rows resampler,lower]] xMax]
    set regions [list \
        "FIR channel" [$core xMin] [edge [dict get $rows fir,lower] yMax] $east [edge [dict get $rows fir,upper] yMin] \
        "resampler channel" [$core xMin] [edge [dict get $rows resampler,lower] yMax] $east [edge [dict get $rows resampler,upper] yMin] \
        "strip under the band" [$core xMin] [edge [dict get $rows resampler,upper] yMax] $east $band \
        "east column" $east [$core yMin] [$core xMax] $band]

    # Sum the cell area whose centre lies in each region
    set file [open $prefix.regions.rpt w]
    foreach {name x0 y0 x1 y1} $regions {
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set size [expr {double($x1 - $x0) * ($y1 - $y0)}]
        puts $file [format "%-22s %7.1f x %6.1f um  density %5.1f%%" $name [expr {($x1 - $x0) / double($dbu)}] \
            [expr {($y1 - $y0) / double($dbu)}] [expr {100.0 * $area / $size}]]
    }
    close $file
}
