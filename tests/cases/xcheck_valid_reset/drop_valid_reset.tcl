# Output valid without reset
#
# Writes a copy of the output link in which out_valid keeps its value in reset, which the unknown-state check must
# reject.
# Usage: tclsh tests/cases/xcheck_valid_reset/drop_valid_reset.tcl rtl/dsrc_output.v OUT.v

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Hold the flag in reset instead of clearing it
if {![regsub {(if \(!reset_n\) begin\s+out_valid <= )1'b0;} $text {\1out_valid;} text]} {
    error "no reset of out_valid in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "Removed the reset of out_valid in $target"
