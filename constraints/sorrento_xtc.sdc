# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# correlator samples
set_input_delay {*}$core_clock -max 4.1 [get_ports {corr_valid corr_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {corr_valid corr_data[*]}]

# timing strobes
set_input_delay {*}$core_clock -max 3.4 [get_ports {strobe_shot strobe_adapt}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {strobe_shot strobe_adapt}]

# detector outputs
set_output_delay {*}$core_clock -max 3.0 [get_ports {det_valid det_first det_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {det_valid det_first det_data[*]}]

# configuration ring
set_input_delay {*}$ring_clock -max 18.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# test controls and scan chains, chains 0 to 3 and 8 on clk, 4 to 7 and 9 on ring_clk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8]}]
set ring_chains [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]
set ring_chain_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_input_delay {*}$ring_clock -max [expr {0.2 * $ring_period}] $ring_chains
set_input_delay {*}$ring_clock -min 0.0 $ring_chains
set_output_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_clock -min 0.0 $core_chain_outputs
set_output_delay {*}$ring_clock -max [expr {0.2 * $ring_period}] $ring_chain_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_chain_outputs

# clock domain crossings
# Every path between the two asynchronous clocks ends in a two-flop
# synchroniser or in data that a synchronised request qualifies, so its
# delay is bounded to one core period of the grade instead of being timed
# against either clock. The staging data can take one write up to two
# ring_clk edges (80 ns) after the request rises, and the core copies it at
# least 18 clk edges after the rise, because ring_clk runs at 40 ns while a
# frame is in the ring.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the ring to core direction.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists in the ring to core direction either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# The resets are asserted asynchronously and released through the reset
# synchronisers of each level, so their assertion paths are bounded and not
# timed to a clock. The bound covers the route to the partitions' pins.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_n ring_rst_n}]
# A reset assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
