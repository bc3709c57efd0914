# Stage checks

set faults {}

# Check that every endpoint is constrained
check_setup -unconstrained_endpoints -verbose > $out/$stage.unconstrained.rpt
set file [open $out/$stage.unconstrained.rpt]
set text [read $file]
close $file
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    lappend faults "$count unconstrained endpoints"
}

# Check that the memories lie on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        lappend faults "$name is outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    foreach other $placed {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Check that every supply pin is connected and each supply net is whole
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { lappend faults "$loose supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "$net: $message" }
}

if {[llength $faults]} {
    foreach fault $faults { puts "CHECK FAIL: $fault" }
    error "[llength $faults] stage checks failed"
}
puts "Stage checks passed: constraints, memories and supplies"
