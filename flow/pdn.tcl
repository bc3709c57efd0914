# Power grid

# Connect every supply pin, the memories' array and periphery supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The rails join the TopMetal1 straps directly. Metal5 straps over the cells would run parallel to the rails,
# join nothing and block the via stacks, so Metal5 carries supply only over the memories.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the memory grid
# Metal5 straps cross the upright Metal4 supply pins at a pitch that reaches both the periphery (VDD!) and the
# array (VDDARRAY!) stretches of each pin.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -halo 0.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
