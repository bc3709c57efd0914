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
