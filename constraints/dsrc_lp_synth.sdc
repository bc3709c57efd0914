# dsrc functional mode, for the synthesis of the low-power spin

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 7.272 [get_ports clk_core]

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
set_input_delay {*}$core -max 3.636 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.636 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 20.0 [get_ports scan_in[7]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring -max 20.0 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[7]]

# Resets
# The reset ports are timed here as inputs of their own domain, so that synthesis takes the registers behind the
# reset bypass as reset registers and turns their enables into clock gates. Layout and sign-off read the functional
# constraints, which bound the assertion path instead.
set_input_delay {*}$core -max 1.0 [get_ports {rst_core_n test_mode scan_en}]
set_input_delay {*}$ring -max 1.0 [get_ports rst_ring_n]

# Ring and core crossings
# The crossings are bounded between the clocks rather than from every register, since synthesis keeps an
# enable multiplexer on any register that an exception names. The bound is the functional constraints' one.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
