# Flow settings of the compact derivative
# Read after revision A's settings, which hold for the derivative except where set here.

# Outline
# The die is the largest within the slot's area that holds the cells at the target or more. No north band is kept,
# because the derivative has no revision B. West and east pins stay in the southern 80%.
set target_utilization 0.65
set die_area_limit 2197000.0
set outline_aspect 1.25
set north_band_share 0.0
set side_pin_limit 0.80

# Memory rows
# Gaps are listed west to east for each row, from the wires that must cross the row there.
set channel_density 0.55
set group_gap 60.0
set fir_gaps {40.0 5.0 40.0 5.0}
set resampler_gaps {100.0 40.0}

# The channels are those that the released layout's unit areas gave, so that the memories, the east and west
# pins and the feed points stay where the chip has them when synthesis changes the areas a little.
set memory_channels {123.14 278.12}

# Spare clusters
# One cluster in each tile of the core and one in the ring region, with the mix of revision D.
set spare_tiles {8 6}
set spare_padding 2
set spare_mix {
    inv     sg13g2_inv_2     2
    buf     sg13g2_buf_2     1
    nand2   sg13g2_nand2_2   1
    nor2    sg13g2_nor2_2    1
    nand3   sg13g2_nand3_1   1
    nor3    sg13g2_nor3_2    1
    and2    sg13g2_and2_2    1
    or2     sg13g2_or2_2     1
    a21oi   sg13g2_a21oi_2   1
    o21ai   sg13g2_o21ai_1   1
    xor2    sg13g2_xor2_1    1
    mux2    sg13g2_mux2_2    1
    sdfrbp  sg13g2_sdfrbp_1  1
    tiehi   sg13g2_tiehi     1
    antennanp sg13g2_antennanp 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Ring region
set ring_height 200.0

# Repair on extracted wires
set route_setup_margin 0.1
set route_hold_margin 0.03

# Clock tree
# The memories' clock lead is measured against the mean of the registers, whose tree here reaches farther than in
# revision A, so the steps up the tree stop 0.05 ns short of the 0.4 ns limit.
set memory_clock_lead 0.35
