# tdec functional mode

source /opt/signoff/sdc.tcl

# Core clock
set core_period 8.333
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]

# Test mode
# Hold scan_mode and scan_en low, because the functional mode releases the resets through their synchronizers
# and never shifts the chains.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {fft_ready mac_valid mac_data[*] mac_last mac_status[*]}]
set_load 0.020 [get_ports {ring_out[*] ring_out_start scan_out[*]}]

# Port budgets from the mean clock arrival
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# FFT interface
set_input_delay {*}$core -max 3.3 [get_ports {fft_valid fft_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {fft_valid fft_data[*]}]
set_output_delay {*}$core -max 3.3 [get_ports fft_ready]
set_output_delay {*}$core -min 0.0 [get_ports fft_ready]

# MAC interface
set_input_delay {*}$core -max 3.75 [get_ports mac_ready]
set_input_delay {*}$core -min 0.0 [get_ports mac_ready]
set_output_delay {*}$core -max 3.75 [get_ports {mac_valid mac_data[*] mac_last mac_status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mac_valid mac_data[*] mac_last mac_status[*]}]

# Ring interface
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in[*] ring_in_start}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in[*] ring_in_start}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out[*] ring_out_start}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out[*] ring_out_start}]

# Test interface
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# Time scan_out[7] against ring_clk, because chain 7 ends on the ring node's registers behind a lockup latch.
set_output_delay {*}$ring -max [expr {0.45 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Count rst_n and ring_rst_n from their clock's edge and bound them instead of timing them to a period,
# because both assert asynchronously and release through a two-stage synchronizer in their own domain.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop the removal check of the raw resets, because their release is retimed by the synchronizers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Bound the handshake between clk and ring_clk to 8 ns, because the clocks are asynchronous and the held
# data must settle before the two-stage synchronizer passes the request or acknowledge on.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold on the crossings, because the asynchronous clocks have no defined phase to hold against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
