# Flow settings

# Outline
set target_utilization 0.42
set outline_aspect 1.6
set core_margin 10.0
set north_band_share 0.10
set side_pin_limit 0.72

# Memory groups
set channel_density 0.45
set least_channel 40.0
set wide_gap 30.0
set narrow_gap 5.0
set group_gap 60.0

# Routing
set signal_layers Metal1-Metal5
set supply_pin_layer TopMetal1

# Scan
set scan_cell sg13g2_sdfrbp_1
set scan_family sg13g2_sdfrbp_*
set core_chain_count 7
set ring_chain 7

# Placement
set placement_density 0.60

# Clock tree
set clock_cluster_size 8
set clock_max_skew 0.15
set memory_clock_lead 0.4

# Repair behind the tree
set hold_margin 0.1

# Routing capacity
# Metal2 takes most pin access, and crowding it slows detailed routing most. Heavier cuts overflow the few
# gaps through the memory rows, where vertical wires have only Metal2 and Metal4.
set route_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Speed grade
# A speed grade's flow reads these settings and then its own, named by FLOW_GRADE_SETTINGS.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} { source $::env(FLOW_GRADE_SETTINGS) }
