# Memory placement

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

set memory_height [expr {[[$memory(u_table0) getMaster] getHeight] / double($dbu)}]

# List the memory rows west to east
# The wide gaps let vertical routes pass on Metal2 and Metal4, which the memories block.
set fir_row [list u_hist_even $wide_gap u_table0 $narrow_gap u_table1 $wide_gap u_table2 $narrow_gap u_table3]
set fir_row_upper [list u_hist_odd $wide_gap u_table4 $narrow_gap u_table5 $wide_gap u_table6 $narrow_gap u_table7]
set resampler_row [list u_coef_even $wide_gap u_samp_even]
set resampler_row_upper [list u_coef_odd $wide_gap u_samp_odd]

# Place the FIR group southwest, lower row mirrored so that its pins face up
# The channel between two facing rows holds the capture flops and the unit's datapath, and is sized for
# the unit's synthesized area at the channel density.
set fir_width [expr {[place_row $fir_row $core_left $core_bottom MX] - $core_left}]
# A speed grade names its channels in memory_channels, so that its memories and pins stay where revision A has them.
set fir_channel [expr {max($least_channel, [unit_share {u_input u_fir}] / ($channel_density * $fir_width))}]
if {[info exists memory_channels]} { set fir_channel [lindex $memory_channels 0] }
set fir_upper_y [row_up [expr {$core_bottom + $memory_height + $fir_channel}]]
place_row $fir_row_upper $core_left $fir_upper_y R0
set fir_top [expr {$fir_upper_y + $memory_height}]

# Place the resampler group above it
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
puts [format "East column from x %.2f um, %.2f um wide; ring strip %.2f um under the north band" \
    $east_column [expr {$core_right - $east_column}] [expr {$band_bottom - $resampler_top}]]
if {$resampler_top > $band_bottom} {
    error "the memory groups reach into the north band"
}

# Cut the rows under and beside the memories
# Rows keep 3 um from a memory's top and bottom edges. A flipped row 2 um above a memory puts its NWell 1.79 um from
# the memory's, and sign-off, which reads the memory as a black box with floating wells, holds that gap to NW.b1 (1.8 um).
cut_rows -halo_width_x 2.0 -halo_width_y 3.0
