# Global placement of the low-power spin

source flow/setup.tcl
source flow/settings.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fix the memories' capture flops at their pins, and place the rest for timing from the derivative's start
source flow/compact/capture.tcl
source flow/compact_lp/seed.tcl
global_placement -timing_driven -skip_initial_place -density $placement_density

# Stitch the chains in placement order
source flow/scan_stitch.tcl

# Buffer every port
# The test ports are under case analysis, which buffer_ports leaves out, so they get theirs by name.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_port -net_name ${port}_port
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design_all_ports -slew_margin 60 -cap_margin 20

# Add the spare clusters before legalization
source flow/compact/spares.tcl

# Legalize
detailed_placement
check_placement -verbose
report_spares

# Time at the slow corner
estimate_parasitics -placement
source flow/report.tcl
source flow/compact/regions_report.tcl
report_stage $out/place
report_compact_regions $out/place

# Estimate the static drop with the ports as the only feeds
foreach {net volts} {VDD 1.08 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_drop_at_ports $net
}

# Route globally for the congestion figures
global_route -allow_congestion -verbose -congestion_report_file $out/place.congestion.rpt

# Save
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# Check the stage
set stage place
source flow/checks.tcl
