# Memory read capture flops of the compact derivative

# Fix each flop that a memory's read data drives directly next to its pin, before global placement
# The derivative's channels are dense, and the placer otherwise pulls some capture flops over the far memory row
# towards the logic that they feed, so that the read data, which comes 5.4 ns after the clock, crosses the row.
set site_width_dbu [expr {round(0.48 * $dbu)}]
set placed_flops 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    set pins_up [expr {[$memory getOrient] eq "MX"}]

    # Find the row segments of the two rows next to the memory's pin edge
    # A wide memory's flops do not fit into one row beside it, so they take turns between the two.
    set levels {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set gap [expr {$pins_up ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
        if {$gap >= 0} { dict lappend levels $gap [list [$row_box xMin] $row] }
    }
    set gaps [lsort -integer [dict keys $levels]]
    if {[llength $gaps] < 2} { error "capture flops: no two rows beside [$memory getName]" }
    set level_segments {}
    foreach gap [lrange $gaps 0 1] {
        lappend level_segments [lsort -integer -index 0 [dict get $levels $gap]]
    }

    # Collect the flops on the read data, west to east by their pin
    set flops {}
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[string match $scan_family [[$inst getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
                lappend flops [list $pin_x $inst]
            }
        }
    }

    # Place them side by side, taking the two rows in turn, each as close to its pin as the ones before it allow
    set next {0 0}
    set index {0 0}
    set turn 0
    foreach entry [lsort -integer -index 0 $flops] {
        lassign $entry pin_x inst
        set segments [lindex $level_segments $turn]
        set width [[$inst getMaster] getWidth]
        set x [expr {max([lindex $next $turn], $pin_x - $width / 2)}]
        set segment [lindex $index $turn]
        while {1} {
            if {$segment >= [llength $segments]} { error "capture flops: the rows beside [$memory getName] are full" }
            set row [lindex $segments $segment 1]
            set row_box [$row getBBox]
            set x [expr {max($x, [$row_box xMin])}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
            if {$x + $width <= [$row_box xMax]} break
            incr segment
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lset next $turn [expr {$x + $width}]
        lset index $turn $segment
        set turn [expr {1 - $turn}]
        incr placed_flops
    }
}
puts "Capture flops fixed at their memory pins: $placed_flops"
