# Clock gates without scan enable
#
# Writes a copy of the placed netlist in which every clock gate's test enable is tied low, so that the gated flops
# stop whenever their functional enable is low. The scan shift simulation must reject it.
# Usage: tclsh tests/cases/scan_gates_off/tie_test_enables.tcl PLACED.v OUT.v

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Tie the SCE pin of each clock gate low
set count [regsub -all {(sg13g2_slgcp_1 [^;]*?\.SCE\()[^)]*\)} $text {\11'b0)} text]
if {!$count} {
    error "no clock gate in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "Tied the test enable of $count clock gates low in $target"
