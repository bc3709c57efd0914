# Repair of a routed layout against sign-off's slow corner

# Find the register clock pins whose edge is slower than sign-off's limit allows
# Sign-off holds every register's clock pin to 150 ps at the typical corner, which is about 0.16 ns at the slow one.
proc slow_clock_pins {limit} {
    global scan_family
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![string match $scan_family [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
        if {[get_property $pin slew_max] > $limit} { lappend pins $pin }
    }
    return $pins
}
set slow_pins [slow_clock_pins $clock_pin_slew_limit]
set worst [lindex [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1 -sort_by_slack] 0]
set worst_setup [expr {1e9 * [$worst slack]}]
puts [format "Routed layout: %d register clock pins over %.3f ns, worst setup %.3f ns with the added capacitance" \
    [llength $slow_pins] $clock_pin_slew_limit $worst_setup]

if {[llength $slow_pins] > 0 || $worst_setup < $route_setup_margin} {
    remove_fillers
    global_route -start_incremental

    # Drive each slow clock pin from a buffer of its own, placed at its register
    # The leaf net's far end is often a long way round a memory row, so a buffer by the register gives it a
    # sharp edge, and its delay moves only that register's clock.
    set count 0
    foreach pin $slow_pins {
        set register [[sta::sta_to_db_pin $pin] getInst]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name clock_edge_buffer \
            -net_name clock_edge_net
        set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        $buffer setLocation {*}[$register getLocation]
        incr count
    }
    puts "Clock edge buffers inserted: $count"

    # Repair setup and hold again on the added capacitance
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_for_timing $rules 0.12
    report_check_types -max_capacitance -max_slew -violators

    # Stop on what the repair could not mend
    set still_slow [llength [slow_clock_pins $clock_pin_slew_limit]]
    set worst [lindex [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1 -sort_by_slack] 0]
    puts [format "Repaired layout: %d register clock pins over %.3f ns, worst setup %.3f ns" $still_slow \
        $clock_pin_slew_limit [expr {1e9 * [$worst slack]}]]
    if {$still_slow > 0 || [sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] > 0} {
        error "clock edges or loads over their limits after the routed layout's repair"
    }
}
