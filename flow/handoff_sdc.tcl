# Interface constraints of one mode

source flow/handoff_setup.tcl

# Write the constraints as the timer holds them
# The port budgets are set against the register nearest the mean clock arrival, so the written file names that
# register's clock pin and needs nothing beyond standard SDC.
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
puts "handoff: wrote $::env(HANDOFF_SDC_OUT)"
