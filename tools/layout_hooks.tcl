# Router hooks of the layout scripts

# Extract for timing, with an optional capacitance margin at the late corner
proc extract_for_timing {rules {margin {}}} {
    set options [list -for_timing -ext_model_file $rules]
    if {$margin ne {}} { lappend options -roughly $margin }
    extract_parasitics {*}$options
}

# Repair slew, load and fanout, ports under case analysis included
proc repair_design_all_ports {args} {
    repair_design -case_ports {*}$args
}

# Build the clock trees under a skew limit
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Route globally, held to the regular tracks of every layer
proc global_route_on_tracks {args} {
    global_route -keep_to_tracks {*}$args
}

# Analyze the static drop of a net fed at its ports alone
proc analyze_drop_at_ports {net} {
    analyze_power_grid -net $net -fed_at_ports
}
