# Flow settings of the 160 MHz speed grade
# Read after revision A's settings, which hold for the grade except where set here.

# Outline and memories
# The grade drops into revision A's place in the chip: its die is revision A's, and its memory channels are the
# widths that revision A's floorplan computes, so that the memories, the rows and every pin that
# the floorplan derives from them land where revision A has them.
set die_size {2316.38 1447.74}
set memory_channels {153.38 361.28}

# Repair of the routed layout against sign-off's slow corner
# Sign-off reads the slow corner with 12% more wire capacitance than the routing stage's own report, and the
# grade's memory read paths can end inside that difference, so the routed layout is repaired on the added
# capacitance to 0.1 ns of setup.
set route_eco_script flow/route_eco.tcl
set route_setup_margin 0.1
set route_hold_margin 0.065
set clock_pin_slew_limit 0.16
