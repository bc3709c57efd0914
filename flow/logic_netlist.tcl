# Logic netlist of a routed layout

read_db $::env(FLOW_INPUT_DB)

# Write the netlist without fill and antenna diodes, which carry no logic
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
    $::env(FLOW_OUT)
