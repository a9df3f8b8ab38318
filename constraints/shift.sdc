# tdec scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# Give clk and ring_clk one waveform, both 25 MHz and rising together, as the tester drives them. Chain 7
# crosses from clk to ring_clk at its lockup latch, which is safe only at a fixed phase, so the hop is
# timed for setup and hold with clock latency and no exception stands between the clocks.
set core_period 40.0
create_clock -name clk -period $core_period -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set ring_period 40.0
create_clock -name ring_clk -period $ring_period -waveform {0 20} [get_ports ring_clk]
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
# Hold scan_mode and scan_en high, because shift mode only moves the chains with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold rst_n and ring_rst_n high, because the tester keeps both released while it shifts, and with
# scan_mode high they reach every flop past the synchronizers.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# FFT interface
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {fft_valid fft_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {fft_valid fft_data[*]}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports fft_ready]
set_output_delay {*}$core -min 0.0 [get_ports fft_ready]

# MAC interface
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports mac_ready]
set_input_delay {*}$core -min 0.0 [get_ports mac_ready]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {mac_valid mac_data[*] mac_last mac_status[*]}]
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

# Clock domain crossings
# Disable the D-pin checks of the registers that capture the configuration and status handshakes, because
# scan_en selects their scan input during shift and the scan flop's Liberty checks D whatever SCE holds.
# The functional mode bounds these paths as asynchronous crossings.
set handshake_captures [get_cells -of_objects [get_pins {
  u_cfg_sync/u_sync_config_request/first_stage*/D u_cfg_sync/u_sync_status_acknowledge/first_stage*/D
  u_cfg_sync/erase_threshold*/D u_cfg_sync/estimator_gain*/D u_cfg_sync/iterations_pass1*/D u_cfg_sync/iterations_pass2*/D
  u_cfg_sync/u_sync_config_acknowledge/first_stage*/D u_cfg_sync/u_sync_status_request/first_stage*/D
  u_cfg_sync/ring_block_count*/D u_cfg_sync/ring_status_byte*/D
}]]
set_disable_timing -from CLK -to D $handshake_captures
