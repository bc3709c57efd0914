# West pin above the side limit
#
# Generates a placed DEF with in_valid moved to 0.8 of the die height, which the floorplan check must reject.
# Usage: tclsh tests/cases/pin_above_limit.tcl PLACED.def OUT.def

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Move the pin's placement up, leaving its shape as it is
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
set height [expr {round(0.8 * ($y1 - $y0))}]
set pattern {(- in_valid \+ NET in_valid[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))}
if {![regsub $pattern $text "\\1\\2 $height\\4" text]} {
    error "in_valid has no placed pin in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "Moved in_valid to y = $height database units in $target"
