# Timing view of one mode and corner

source flow/handoff_setup.tcl

# Write the block as one Liberty cell
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB) for mode $::env(HANDOFF_MODE) at the $::env(HANDOFF_CORNER) corner"
