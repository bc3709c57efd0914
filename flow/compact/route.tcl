# Detailed routing of the compact derivative

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

# Route in detail on Metal1 to Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1

# Repair loads, setup and hold on extracted wires
# Sign-off reads the slow corner with 12% more capacitance than these nominal rules, so the repair extracts with
# that much added. At this density the detailed routes run longer than the global ones, and the setup slack that
# global routing leaves falls by up to 0.3 ns, so setup and hold are repaired once more here.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_for_timing $rules 0.12
report_scenes $out/route_first
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
extract_for_timing $rules 0.12
report_check_types -max_capacitance -max_slew -violators

# Repair the loads that the new routes put over their limit, and route those nets once more
# A repaired net can still come out of detailed routing longer than its global route.
if {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_for_timing $rules 0.12
    report_check_types -max_capacitance -max_slew -violators
    if {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] > 0} {
        error "loads over their limit after the second repair"
    }
}

# Repair the routed layout by the level's own script, where it has one
if {[info exists route_eco_script]} { source $route_eco_script }

# Check wires and antennas
check_antennas -report_file $out/route.antenna.rpt
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# Time on extracted wires
extract_for_timing $rules
report_scenes $out/route
