# Pin placement of the low-power spin

# Place every pin where the compact derivative has it
set table [open $pin_table]
gets $table
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line ,] edge order pin direction use layer x y left bottom right top
    if {$edge eq "edge" || $use ne "signal"} continue
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
        -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
    incr placed
}
close $table
if {$placed != [llength [get_ports *]]} {
    error "the pin table places $placed pins of [llength [get_ports *]] ports"
}
puts "Pins placed from $pin_table: $placed"
