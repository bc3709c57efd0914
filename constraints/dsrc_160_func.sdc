# dsrc 160 MHz speed grade, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 6.25 [get_ports clk_core]

# Ring clock
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# Margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift and test mode are both off in the functional mode, which leaves the scan muxes, the clock gates'
# test enables and the reset bypass untimed here. The shift mode times them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Input link, west
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 2.9 [get_ports {in_data[*] in_chan[*] in_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {in_data[*] in_chan[*] in_valid}]
set_output_delay {*}$core -max 2.9 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Output link, east
set_input_delay {*}$core -max 3.3 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 3.3 [get_ports {out_data[*] out_chan[*] out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data[*] out_chan[*] out_valid}]

# Register ring, north
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan ports
# Scan paths do not shift in this mode, but the chain ends are still timed so that every endpoint stays
# constrained. Chains 0 to 6 run on the core clock and chain 7 on the ring clock, each at half its period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.125 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.125 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 20.0 [get_ports scan_in[7]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring -max 20.0 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[7]]

# Resets
# Both resets assert asynchronously and are released through a reset_sync in their own domain, so only the
# assertion path into the synchronisers is bounded, to one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring and core crossings
# The two clocks are asynchronous. Every crossing passes a sync_2ff or is held stable behind a synchronised
# handshake, so paths from the registers of one domain to the other, clock gate enables included, are bounded
# to one core period instead of timed.
set_max_delay 6.25 -ignore_clock_latency -from [all_registers -clock clk_ring] -to [get_clocks clk_core]
set_max_delay 6.25 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation across the crossing.
set_false_path -hold -from [all_registers -clock clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_ring]
