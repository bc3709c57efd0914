# Floorplan of the low-power spin

source flow/setup.tcl
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Measure the synthesized area by unit, with every flop as a scan flop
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

# Add the spares that placement puts into every tile and the ring region
set cluster_cells 0
set cluster_area 0.0
foreach {kind master count} $spare_mix {
    set cluster_area [expr {$cluster_area + $count * [master_area [$db findMaster $master]]}]
    incr cluster_cells $count
}
set cluster_inputs 0
foreach {kind master count} $spare_mix {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL RESET}} { incr cluster_inputs $count }
    }
}
set cluster_ties [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_area [expr {$cluster_area + $cluster_ties * [master_area [$db findMaster $spare_tie]]}]
set clusters [expr {[lindex $spare_tiles 0] * [lindex $spare_tiles 1] + 1}]
set spare_area [expr {$clusters * $cluster_area}]
puts [format "Cells with scan flops: %.0f um2 (%d flops), spares: %.0f um2 (%d clusters of %d cells), memories: %.0f um2" \
    $cell_area $flop_count $spare_area $clusters [expr {$cluster_cells + $cluster_ties}] $macro_area]
foreach unit [lsort [array names unit_area]] {
    puts [format "  %-14s %10.0f um2" $unit $unit_area($unit)]
}

# Take the compact derivative's outline
# The rows start on the row grid, three rows up, and the other insets are whole routing tracks, as in the derivative.
set site_width 0.48
set row_height 3.78
set track_pitch 0.42
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_south [expr {ceil($core_margin / $row_height) * $row_height}]
set margin_y [expr {ceil($core_margin / $track_pitch) * $track_pitch}]
lassign $fixed_die die_width die_height
set rows [expr {round(($die_height - $margin_south - $margin_y) / $row_height)}]
if {abs($rows * $row_height + $margin_south + $margin_y - $die_height) > 0.001} {
    error "the die height $die_height um is not a whole number of rows with the insets"
}
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_corner [list [format %.3f $margin_x] [format %.3f $margin_south] \
    [format %.3f [expr {$margin_x + $sites * $site_width}]] [format %.3f [expr {$margin_south + $rows * $row_height}]]]
initialize_floorplan -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] -core_area $core_corner \
    -site CoreSite
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, utilization %.2f%%" $die_width $die_height \
    [expr {$die_width * $die_height}] $core_width $core_height [expr {100.0 * $utilization}]]

# Lay the tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

source flow/compact/macros.tcl
source flow/compact_lp/pins.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Swap the scan flops before the ring region takes its members, so that it holds the flops too
source flow/scan_swap.tcl
source flow/compact_lp/regions.tcl
source flow/compact_lp/gates.tcl
source flow/pdn.tcl

# Report and save
report_design_area
set out $::env(FLOW_OUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
