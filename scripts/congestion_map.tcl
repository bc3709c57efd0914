# Global-route congestion map of a layout

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(CONGESTION_CSV)

# Find the grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion: $::env(FLOW_INPUT_DB) holds no gcell grid, so it was not globally routed" }
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts "congestion: $columns x $rows gcells in [$block getName]"

# Write every gcell of the lower five metals
# The stored usage holds the tracks that blockages and layer adjustments take as well as the wires, so a gcell
# under a memory reads full.
set file [open $out w]
puts $file "layer,gx,gy,x_um,y_um,width_um,height_um,capacity,usage"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "congestion: no layer $name" }
    set capacity 0
    set usage 0
    set over 0
    for {set gx 0} {$gx < $columns} {incr gx} {
        set x [lindex $grid_x $gx]
        set width [expr {[lindex $grid_x [expr {$gx + 1}]] - $x}]
        for {set gy 0} {$gy < $rows} {incr gy} {
            set y [lindex $grid_y $gy]
            set height [expr {[lindex $grid_y [expr {$gy + 1}]] - $y}]
            set cell_capacity [$grid getCapacity $layer $gx $gy]
            set cell_usage [$grid getUsage $layer $gx $gy]
            puts $file [format "%s,%d,%d,%.3f,%.3f,%.3f,%.3f,%g,%g" $name $gx $gy [expr {$x / $dbu}] \
                [expr {$y / $dbu}] [expr {$width / $dbu}] [expr {$height / $dbu}] $cell_capacity $cell_usage]
            set capacity [expr {$capacity + $cell_capacity}]
            set usage [expr {$usage + $cell_usage}]
            if {$cell_usage > $cell_capacity} { incr over }
        }
    }
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    puts [format "congestion: %-6s %6d gcells, capacity %8.0f, usage %8.0f (%5.1f%%), %5d over 100%%" \
        $name [expr {$columns * $rows}] $capacity $usage $share $over]
}
close $file
puts "congestion: wrote $out"
