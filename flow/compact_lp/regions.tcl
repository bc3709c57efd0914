# Ring region of the low-power spin

# Take the ring node's and the loader's cells, flops included, and measure their area
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(u_ring|u_loader)[./]} [$inst getName]]} {
        lappend members $inst
        set member_area [expr {$member_area + [master_area [$inst getMaster]]}]
    }
}

# Size the region under the ring pins from that area, at the top of the band over the memory rows
set ring_left [expr {round((0.25 * $die_width) * $dbu)}]
set ring_right [expr {round((0.45 * $die_width) * $dbu)}]
set region_width [expr {($ring_right - $ring_left) / double($dbu)}]
set region_height [expr {ceil($member_area / $ring_density / $region_width / $row_height) * $row_height}]
set ring_bottom [expr {round(max($resampler_top + 10.0, $core_top - $region_height) * $dbu)}]
set ring_top [expr {round($core_top * $dbu)}]
set region [odb::dbRegion_create $block ring_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $ring_left $ring_bottom $ring_right $ring_top
set group [odb::dbGroup_create $region ring_group]
foreach inst $members { $group addInst $inst }
puts [format "Ring region: %d cells, %.0f um2, in x %.2f to %.2f um, y %.2f to %.2f um (%.0f%% full)" \
    [llength $members] $member_area [expr {$ring_left / double($dbu)}] [expr {$ring_right / double($dbu)}] \
    [expr {$ring_bottom / double($dbu)}] [expr {$ring_top / double($dbu)}] \
    [expr {100.0 * $member_area * $dbu * $dbu / (double($ring_right - $ring_left) * ($ring_top - $ring_bottom))}]]
