# Pin placement of the compact derivative

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc spread {ports layer edge from to} {
    global die_width die_height
    set step [expr {($to - $from) / [llength $ports]}]
    set at [expr {$from + $step / 2.0}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $die_width $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Place the input link west, into the FIR channel
set side_top [expr {$side_pin_limit * $die_height}]
set west_ports [concat [port_names in_data*] [port_names in_chan*] in_valid in_ready]
spread $west_ports Metal3 west [expr {$core_bottom + $memory_height + 5.0}] \
    [expr {min($fir_upper_y - 5.0, $side_top)}]

# Place the output link east, where the band over the memory rows comes down to the east strip
set east_ports [concat [port_names out_data*] [port_names out_chan*] out_valid out_ready]
spread $east_ports Metal3 east [expr {$resampler_upper_y - 120.0}] [expr {$side_top - 20.0}]

# Place the ring north, over the ring region
set north_ports [concat [port_names ring_in_data*] ring_in_frame [port_names ring_out_data*] ring_out_frame]
spread $north_ports Metal4 north [expr {0.30 * $die_width}] [expr {0.40 * $die_width}]

# Place clocks, resets and scan south, under the east strip
set south_ports [concat [port_names scan_in*] rst_ring_n clk_ring scan_en test_mode clk_core rst_core_n \
    [port_names scan_out*]]
spread $south_ports Metal4 south [expr {$east_column + 20.0}] [expr {$core_right - 20.0}]
