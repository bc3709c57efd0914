# dsrc 160 MHz speed grade, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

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
# Test mode is held on for the whole scan test, which passes both reset ports straight through the reset
# synchronisers. scan_en stays a timed port, so that its own buffer tree is timed in this mode.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Core domain ports
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {in_data[*] in_chan[*] in_valid out_ready rst_core_n scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_data[*] out_chan[*] out_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring domain ports
# scan_en also reaches the ring registers, so it gets a second delay on the ring clock.
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame rst_ring_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_input_delay {*}$ring -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Ring and core crossings
# The tester may drive both clocks from one source, but no chain crosses a domain and the functional crossings
# keep their synchronisers, so paths from the registers of one domain to the other stay bounded to one core
# period. Ports are left out of the bound: scan_en reaches both domains and is timed against each clock.
set_max_delay 6.25 -ignore_clock_latency -from [all_registers -clock clk_ring] -to [get_clocks clk_core]
set_max_delay 6.25 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_ring]
# A capture cycle with both clocks from one source is a same-edge path across the domains, so hold across them
# is timed on the propagated trees. Only the first stage of each synchroniser is cut, because it samples a level
# of the other domain and is unknown after such a capture.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_ring.u_*_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_cells {u_loader.u_*_sync.stage1*}]
