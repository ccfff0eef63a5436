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
# The top's tree brings clk to some copies with a slower edge than this
# driver gives alone (0.118 against 0.103 ns at the slow corner), so the
# driver of clk is given a slow edge of its own. A set_input_transition
# would change nothing beside a driving cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0.5 -input_transition_fall 0.5 [get_ports clk]
set_load 0.010 [all_outputs]

# A top register may be clocked up to 0.1 ns before the partition's mean
# arrival, so a core-clock input may change that long before the edge.
set early_input -0.1

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# samples from the top
set_input_delay {*}$core_clock -max 4.6 [get_ports {smp_valid smp_first smp_apply smp_data[*]}]
set_input_delay {*}$core_clock -min $early_input [get_ports {smp_valid smp_first smp_apply smp_data[*]}]

# neighbour exchange
set_input_delay {*}$core_clock -max 4.6 [get_ports {nbr_in_lo[*] nbr_in_hi[*]}]
set_input_delay {*}$core_clock -min $early_input [get_ports {nbr_in_lo[*] nbr_in_hi[*]}]
set_output_delay {*}$core_clock -max 4.6 [get_ports {nbr_out_lo[*] nbr_out_hi[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {nbr_out_lo[*] nbr_out_hi[*]}]

# cleaned samples
set_output_delay {*}$core_clock -max 4.6 [get_ports {cln_valid cln_first cln_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cln_valid cln_first cln_data[*]}]

# readback and coefficient writes
set_output_delay {*}$core_clock -max 4.6 [get_ports {rb_valid rb_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rb_valid rb_data[*]}]
set_input_delay {*}$core_clock -max 4.6 [get_ports {cw_valid cw_data[*]}]
set_input_delay {*}$core_clock -min $early_input [get_ports {cw_valid cw_data[*]}]

# configuration ring
set_input_delay {*}$ring_clock -max 22.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 22.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# test controls and scan chains, chain 0 on clk and chain 1 on ring_clk
set test_share 0.7333
set_input_delay {*}$core_clock -max [expr {$test_share * $core_period}] [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_clock -min $early_input [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$ring_clock -max [expr {$test_share * $ring_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_clock -max [expr {$test_share * $core_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -max [expr {$test_share * $ring_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[1]}]

# clock domain crossings
# Every path between the two asynchronous clocks ends in a two-flop
# synchroniser or in data held under one, so its delay is bounded to one
# core period of the grade instead of being timed against either clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the ring to core direction.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists in the ring to core direction either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# The resets are asserted asynchronously and released through the reset
# synchronisers, so their assertion paths are bounded and not timed to a clock.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n ring_rst_n}]
# A reset assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
