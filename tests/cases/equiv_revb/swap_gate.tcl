# Netlist with one gate's function changed

lassign $argv source target
set in [open $source]
set text [read $in]
close $in

# Turn the first two-input NAND into a NOR of the same pins
set at [string first "sg13g2_nand2_1 " $text]
if {$at < 0} { error "swap_gate: no sg13g2_nand2_1 in $source" }
set text [string replace $text $at [expr {$at + 13}] "sg13g2_nor2_1"]
set out [open $target w]
puts -nonewline $out $text
close $out
puts "swap_gate: wrote $target with one sg13g2_nand2_1 made a sg13g2_nor2_1"
