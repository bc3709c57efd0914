# Flow settings of the low-power spin
# Read after revision A's settings. The compact derivative's settings hold except where set here.

source flow/settings_compact.tcl

# Outline and pins
# The spin takes the compact derivative's die and pin coordinates exactly, so the utilization only follows.
set fixed_die {1656.90 1325.52}
set pin_table views/dsrc_compact.pins.csv

# Ring region
# The region takes the ring node's and the loader's flops as well as their gates, and is sized from their area.
set ring_density 0.60

# Clock tree
# The memories' clock lead is measured from the mean arrival of the registers, gates included.
set memory_clock_lead 0.35

# Repair on extracted wires
# The flow's extraction reads hold up to 0.064 ns better than sign-off's at the fast corner on the compact
# derivative's routed layout (scripts/hold_margin.py), so the routing stage repairs every end under 0.065 ns.
set route_hold_margin 0.065

# Repair of the routed layout against sign-off's slow corner
set route_eco_script flow/route_eco.tcl
set clock_pin_slew_limit 0.16

# Placement
# Global placement starts from the compact derivative's placed registers.
set seed_def build/compact/place.def
