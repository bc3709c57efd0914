# Memory placement of the compact derivative

# Find the memories by cell, and name them by their wrapper instance
array set memory {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_1P_* [$master getName]]} continue
    if {[regexp {(u_[a-z_]+[0-9]*)[./]u_sram$} [$inst getName] -> leaf]} {
        set memory($leaf) $inst
    }
}
puts "Found [array size memory] memories: [lsort -dictionary [array names memory]]"

proc place_row {items x y orientation} {
    global memory dbu
    foreach item $items {
        if {[string is double -strict $item]} {
            set x [expr {$x + $item}]
            continue
        }
        set inst $memory($item)
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
    return $x
}

proc row_up {y} {
    global core_bottom row_height
    expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}
}

proc unit_share {units} {
    global unit_area
    set area 0.0
    foreach unit $units {
        if {[info exists unit_area($unit)]} { set area [expr {$area + $unit_area($unit)}] }
    }
    return $area
}

# Put each row's gaps between its memories, west to east, with a first gap at the core's west edge if one is listed
proc with_gaps {names gaps} {
    set items {}
    if {[llength $gaps] == [llength $names]} {
        set items [list [lindex $gaps 0]]
        set gaps [lrange $gaps 1 end]
    }
    lappend items [lindex $names 0]
    foreach name [lrange $names 1 end] gap $gaps {
        lappend items $gap $name
    }
    return $items
}

set memory_height [expr {[[$memory(u_table0) getMaster] getHeight] / double($dbu)}]
set fir_row [with_gaps {u_hist_even u_table0 u_table1 u_table2 u_table3} $fir_gaps]
set fir_row_upper [with_gaps {u_hist_odd u_table4 u_table5 u_table6 u_table7} $fir_gaps]
set resampler_row [with_gaps {u_coef_even u_samp_even} $resampler_gaps]
set resampler_row_upper [with_gaps {u_coef_odd u_samp_odd} $resampler_gaps]

# Stack the FIR group at the south edge, lower row mirrored so that its pins face up
# A level that must keep the derivative's memories in place names the channels in memory_channels.
set fir_width [expr {[place_row $fir_row $core_left $core_bottom MX] - $core_left}]
set fir_channel [expr {max($least_channel, [unit_share {u_input u_fir}] / ($channel_density * $fir_width))}]
if {[info exists memory_channels]} { set fir_channel [lindex $memory_channels 0] }
set fir_upper_y [row_up [expr {$core_bottom + $memory_height + $fir_channel}]]
place_row $fir_row_upper $core_left $fir_upper_y R0
set fir_top [expr {$fir_upper_y + $memory_height}]

# Stack the resampler group above it
set resampler_y [row_up [expr {$fir_top + $group_gap}]]
set resampler_width [expr {[place_row $resampler_row $core_left $resampler_y MX] - $core_left}]
set resampler_channel [expr {max($least_channel, [unit_share u_resampler] / ($channel_density * $resampler_width))}]
if {[info exists memory_channels]} { set resampler_channel [lindex $memory_channels 1] }
set resampler_upper_y [row_up [expr {$resampler_y + $memory_height + $resampler_channel}]]
place_row $resampler_row_upper $core_left $resampler_upper_y R0
set resampler_top [expr {$resampler_upper_y + $memory_height}]
set east_column [expr {$core_left + max($fir_width, $resampler_width)}]

puts [format "FIR group: width %.2f um, channel %.2f um, top %.2f um" $fir_width \
    [expr {$fir_upper_y - $core_bottom - $memory_height}] $fir_top]
puts [format "Resampler group: width %.2f um, channel %.2f um, top %.2f um" $resampler_width \
    [expr {$resampler_upper_y - $resampler_y - $memory_height}] $resampler_top]
puts [format "East strip from x %.2f um, %.2f um wide; north band %.2f um high over the memory rows" \
    $east_column [expr {$core_right - $east_column}] [expr {$core_top - $resampler_top}]]
if {$resampler_top > $core_top - 100.0} {
    error "the memory rows leave less than 100 um for the burst engine"
}

# Keep the resampler rows' west gap free of cells
# The resampler's logic spreads over both sides of its upper row, so many of its own nets cross the row at its
# west end. Cells in the gap would take the Metal2 tracks that those crossings need.
foreach row_y [list $resampler_y $resampler_upper_y] {
    odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($row_y * $dbu)}] \
        [expr {round(($core_left + [lindex $resampler_gaps 0]) * $dbu)}] [expr {round(($row_y + $memory_height) * $dbu)}]
}

# Cut the rows under and beside the memories
# Rows keep 3 um from a memory's top and bottom edges. A flipped row 2 um above a memory puts its NWell 1.79 um from
# the memory's, and sign-off, which reads the memory as a black box with floating wells, holds that gap to NW.b1 (1.8 um).
cut_rows -halo_width_x 2.0 -halo_width_y 3.0
