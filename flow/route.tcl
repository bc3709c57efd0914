# Detailed routing of dsrc

set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/scene_report.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

# Route in detail on Metal1 to Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out/route.drc.rpt -verbose 1

# Repair loads on extracted wires
# Sign-off reads the slow corner with 12% more capacitance than these nominal rules, so the repair extracts with
# that much added. Long coefficient nets in the resampler channel otherwise end just over the flops' 300 fF limit.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_for_timing $rules 0.12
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
