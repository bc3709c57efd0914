# Unit regions of the compact derivative

# Keep the ring node and the loader under the ring pins, at the top of the band over the memory rows
# Their ports have budgets of half a ring period, so timing alone would leave them wherever the placer spreads them.
set ring_left [expr {round((0.25 * $die_width) * $dbu)}]
set ring_right [expr {round((0.45 * $die_width) * $dbu)}]
set ring_bottom [expr {round(max($resampler_top + 10.0, $core_top - $ring_height) * $dbu)}]
set ring_top [expr {round($core_top * $dbu)}]
set region [odb::dbRegion_create $block ring_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $ring_left $ring_bottom $ring_right $ring_top
set group [odb::dbGroup_create $region ring_group]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_ring|u_loader)[./]} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "Ring region: %d cells in x %.2f to %.2f um, y %.2f to %.2f um" $members \
    [expr {$ring_left / double($dbu)}] [expr {$ring_right / double($dbu)}] \
    [expr {$ring_bottom / double($dbu)}] [expr {$ring_top / double($dbu)}]]
