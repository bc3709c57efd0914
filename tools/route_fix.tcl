# Detailed routing of a metal fix's nets

# Route the changed nets first, and cure antennas by metal alone, since a metal fix can add no diode
proc route_fix_nets {nets top_layer drc_file} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -first_nets $nets -bridge_antennas \
        -output_drc $drc_file -verbose 1
}
