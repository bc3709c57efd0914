# Placed density by region of the compact derivative

proc report_compact_regions {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the memory rows, the east strip and the ring region from the layout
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
    set fir_east [edge [dict get $rows fir,lower] xMax]
    set resampler_east [edge [dict get $rows resampler,lower] xMax]
    set ring [lindex [[$block findRegion ring_region] getBoundaries] 0]
    set regions [list \
        "FIR channel" [$core xMin] [edge [dict get $rows fir,lower] yMax] $fir_east [edge [dict get $rows fir,upper] yMin] \
        "strip between groups" [$core xMin] [edge [dict get $rows fir,upper] yMax] $fir_east \
            [edge [dict get $rows resampler,lower] yMin] \
        "resampler channel" [$core xMin] [edge [dict get $rows resampler,lower] yMax] $resampler_east \
            [edge [dict get $rows resampler,upper] yMin] \
        "band" [$core xMin] [edge [dict get $rows resampler,upper] yMax] [$core xMax] [$core yMax] \
        "east strip, FIR rows" $fir_east [$core yMin] [$core xMax] [edge [dict get $rows resampler,lower] yMin] \
        "east strip, resampler" $resampler_east [edge [dict get $rows resampler,lower] yMin] [$core xMax] \
            [edge [dict get $rows resampler,upper] yMax] \
        "ring region" [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]

    # Sum the cell area whose centre lies in each region, over the rows' area there outside placement blockages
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
        set sites 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set left [expr {max([$row_box xMin], $x0)}]
            set right [expr {min([$row_box xMax], $x1)}]
            set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
            if {$right <= $left || $middle < $y0 || $middle >= $y1} continue
            set length [expr {$right - $left}]
            foreach blockage [$block getBlockages] {
                set blocked [$blockage getBBox]
                if {$middle < [$blocked yMin] || $middle >= [$blocked yMax]} continue
                set length [expr {$length - max(0, min($right, [$blocked xMax]) - max($left, [$blocked xMin]))}]
            }
            set sites [expr {$sites + double($length) * [$row_box dy]}]
        }
        set density [expr {$sites > 0 ? 100.0 * $area / $sites : 0.0}]
        puts $file [format "%-22s %7.1f x %6.1f um  density %5.1f%% of its rows" $name [expr {($x1 - $x0) / double($dbu)}] \
            [expr {($y1 - $y0) / double($dbu)}] $density]
    }
    close $file
}
