# Global placement of dsrc

source flow/setup.tcl
source flow/settings.tcl
source $::env(FLOW_LAYOUT_HOOKS)
set out $::env(FLOW_OUT)

# Place for timing
global_placement -timing_driven -density $placement_density

# Stitch the chains in placement order
source flow/scan_stitch.tcl

# Buffer every port
# The test ports are under case analysis, which buffer_ports leaves out, so they get theirs by name.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_port -net_name ${port}_port
}

# Repair slew, load and fanout
# Ports under case analysis are buffered too, so that scan_en gets its own tree. The margins keep slews well
# under the library's 2.5 ns limit, which else leaves weak gates driving wires across a memory channel.
estimate_parasitics -placement
repair_design_all_ports -slew_margin 60 -cap_margin 20

# Legalize
detailed_placement
check_placement -verbose

# Time at the slow corner
estimate_parasitics -placement
source flow/report.tcl
report_stage $out/place
report_regions $out/place

# Estimate the static drop with the ports as the only feeds
# The activity is the tool's default, so this is an early figure. Sign-off repeats it with the workload's.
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
