# Hold slack of every endpoint at the fast corner, as the flow's routing stage times it

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source $::env(FLOW_LAYOUT_HOOKS)

# Time the routed layout on extracted wires, as the routing stage's last report does
extract_for_timing $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Write one line for each endpoint in mode func
set file [open $::env(HOLD_ENDS) w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes func_fast -group_path_count 1000000 -endpoint_path_count 1] {
    puts $file [format "%s\t%.4f" [get_full_name [$path pin]] [expr {1e9 * [$path slack]}]]
    incr count
}
close $file
puts "Hold ends: $count endpoints written to $::env(HOLD_ENDS)"
