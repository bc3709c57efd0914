# Start of placement from the compact derivative's

# Name a register without its escapes and the cell kind that synthesis appends
# The kind changes where the spin's registers gained an enable or a gate, so it takes no part in the match.
proc register_name {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {}
}

# Read the placed location of every cell of the compact derivative
# The spin's netlist differs from the derivative's only by its clock gates and enables, and the placer, started
# from scratch, lays the units out anew at this density. Its registers therefore start where the derivative's are.
set seed_file [open $seed_def]
set seeds [dict create]
set in_components 0
while {[gets $seed_file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components} continue
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
        dict set seeds [register_name $name] [list $x $y]
    }
}
close $seed_file

# Place the registers that the derivative has under the same name
set seeded 0
set open_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [register_name [$inst getName]]
    if {[string match $scan_family [[$inst getMaster] getName]] && [dict exists $seeds $name]} {
        $inst setLocation {*}[dict get $seeds $name]
        $inst setPlacementStatus PLACED
        incr seeded
    } else {
        lappend open_cells $inst
    }
}

# Put every other cell at the mean of its placed neighbours, in a few passes out from the registers
# Nets of more than 16 pins, the clocks and resets among them, give no position.
for {set pass 0} {$pass < 4} {incr pass} {
    set still_open {}
    foreach inst $open_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} { lappend still_open $inst; continue }
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $inst setPlacementStatus PLACED
    }
    set open_cells $still_open
}
puts "Placement seeded from $seed_def: $seeded registers by name, [llength $open_cells] cells left to the placer"
