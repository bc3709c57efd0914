# Spare clusters of the compact derivative

# Find the tile of each placed cell
set columns [lindex $spare_tiles 0]
set tile_rows [lindex $spare_tiles 1]
set core_box [$block getCoreArea]
set tile_width [expr {double([$core_box dx]) / $columns}]
set tile_height [expr {double([$core_box dy]) / $tile_rows}]
array set tile_x {}
array set tile_y {}
array set tile_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {min($columns - 1, int(($x - [$core_box xMin]) / $tile_width))}]
    set row [expr {min($tile_rows - 1, int(($y - [$core_box yMin]) / $tile_height))}]
    set tile "$column,$row"
    if {![info exists tile_count($tile)]} {
        set tile_x($tile) 0.0
        set tile_y($tile) 0.0
        set tile_count($tile) 0
    }
    set tile_x($tile) [expr {$tile_x($tile) + $x}]
    set tile_y($tile) [expr {$tile_y($tile) + $y}]
    incr tile_count($tile)
}

# A cluster whose centre lies in a placement region joins that region's group, since other cells are kept out
proc region_group {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

proc new_spare {name master x y} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} { error "spares: no master $master" }
    set inst [odb::dbInst_create $::block $library_master $name]
    $inst setLocation [expr {int($x - [$library_master getWidth] / 2)}] [expr {int($y - [$library_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    return $inst
}

# Put a cluster at the centre of the logic in each tile, and one in the middle of the ring region
# A cluster in the ring region joins the region's group and has its flop on clk_ring, and every other spare flop is
# on clk_core. A spare flop's clock input joins its domain's port net, so that the tree builder makes it a sink of an
# ungated leaf, and its other inputs are tied low like every other spare input.
set sites {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile "$column,$row"
        if {![info exists tile_count($tile)] || $tile_count($tile) == 0} {
            error "spares: tile $tile holds no cells"
        }
        lappend sites [list [expr {$tile_x($tile) / $tile_count($tile)}] [expr {$tile_y($tile) / $tile_count($tile)}]]
    }
}
set ring_box [lindex [[$block findRegion ring_region] getBoundaries] 0]
lappend sites [list [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0}] [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0}]]

set spare_cells {}
set spare_clusters {}
set tie_nets {}
set number 0
foreach site $sites {
    lassign $site x y
    set group [region_group $x $y]
    set domain [expr {$group ne "NULL" && [$group getName] eq "ring_group" ? "clk_ring" : "clk_core"}]
    set label [format %02d $number]
    set first [llength $spare_cells]
    set inputs {}
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_spare spare_c${label}_${kind}_$index $master $x $y]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK RESET}} continue
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
                } else {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }
    set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [new_spare spare_c${label}_tielo_$tie $spare_tie $x $y]
        set net [odb::dbNet_create $block spare_c${label}_lo_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend tie_nets $net
    }
    if {$group ne "NULL"} {
        foreach inst [lrange $spare_cells $first end] { $group addInst $inst }
    }
    lappend spare_clusters [list $label [expr {$x / $dbu}] [expr {$y / $dbu}] $domain \
        [expr {$group eq "NULL" ? "-" : [$group getName]}]]
    incr number
}
puts "Spares: [llength $spare_cells] cells in [llength $spare_clusters] clusters, [llength $tie_nets] tie nets"
global_connect

# Keep room beside each spare for pin access, and keep the spares out of repair
set_placement_padding -instances [lmap inst $spare_cells { $inst getName }] -left $spare_padding -right $spare_padding
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

# Report each cluster after legalization
proc report_spares {} {
    global spare_clusters block dbu
    set largest 0.0
    foreach cluster $spare_clusters {
        lassign $cluster label x_um y_um domain group
        set spread 0.0
        foreach inst [$block getInsts] {
            if {![string match spare_c${label}_* [$inst getName]]} continue
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set spread [expr {max($spread, abs($cx - $x_um) + abs($cy - $y_um))}]
        }
        set largest [expr {max($largest, $spread)}]
        puts [format "Cluster %s at %.1f %.1f um, flop on %s, group %s, spread %.1f um" $label $x_um $y_um $domain \
            $group $spread]
    }
    puts [format "Spares legalized, largest %.1f um from their cluster's centre" $largest]
}
