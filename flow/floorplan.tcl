# Floorplan of dsrc

source flow/setup.tcl
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Measure the synthesized area by unit
# Every flop becomes a scan flop before placement, so the core is sized for that cell already.
set scan_extra [expr {[master_area [$db findMaster $scan_cell]] - [master_area [$db findMaster sg13g2_dfrbp_1]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
array set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[string match sg13g2_dfrbp_* [$master getName]]} {
        set area [expr {$area + $scan_extra}]
        incr flop_count
    }
    set unit top
    regexp {^([^./]+)[./]} [$inst getName] -> unit
    if {![info exists unit_area($unit)]} { set unit_area($unit) 0.0 }
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
    set cell_area [expr {$cell_area + $area}]
}
puts [format "Cells with scan flops: %.0f um2 (%d flops), memories: %.0f um2" $cell_area $flop_count $macro_area]
foreach unit [lsort [array names unit_area]] {
    puts [format "  %-14s %10.0f um2" $unit $unit_area($unit)]
}

# Size the outline
# The margins and the core sit on the site and row grid, and the die keeps the aspect ratio exactly.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
# A speed grade names its die in die_size, so that it keeps the outline of the revision it replaces.
if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set rows [expr {int(round(($die_height - 2.0 * $margin_y) / $row_height))}]
} else {
    set core_need [expr {($cell_area + $macro_area) / $target_utilization}]
    set a $outline_aspect
    set b [expr {-2.0 * ($margin_x + $outline_aspect * $margin_y)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_need}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {int(round(($die_height - 2.0 * $margin_y) / $row_height))}]
    set die_height [expr {$rows * $row_height + 2.0 * $margin_y}]
    set die_width [expr {round($outline_aspect * $die_height / 0.01) * 0.01}]
}
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $margin_x $margin_y \
    [expr {$margin_x + $sites * $site_width}] [expr {$die_height - $margin_y}]] -site CoreSite
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Lay the tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Keep the north band free
# The top level holds this band for the northern neighbour, so only wires to the north pins cross it.
set band_bottom [expr {$die_height * (1.0 - $north_band_share)}]
odb::dbBlockage_create $block 0 [expr {round($band_bottom * $dbu)}] [expr {round($die_width * $dbu)}] \
    [expr {round($die_height * $dbu)}]

source flow/macros.tcl
source flow/regions.tcl
source flow/pins.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

source flow/scan_swap.tcl
source flow/pdn.tcl

# Report and save
report_design_area
set out $::env(FLOW_OUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
