# Global routing of dsrc

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

# Keep signals and clocks on Metal1 to Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route globally
global_route_on_tracks -congestion_report_file $out/groute.congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_scenes $out/groute_first
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Protect long nets against antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# Fill the rows
# Decap cells break the kit's M1.b rule beside routed Metal1, so the rows take plain fill cells alone.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_scenes $out/groute

# Save
write_db $out/groute.odb
write_def $out/groute.def
write_guides $out/groute.guide
