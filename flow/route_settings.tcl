# corners
set route_corners {slow fast}
set view_corners {slow typ fast}

# grid
set mesh_via_pitch 20.0
set mesh_via_cuts 5

# clock tree
# The kit's fanout limit of 8 binds the tree too, so no cluster of sinks is
# larger, and the root is repeated at the given distance.
set cts_cluster_size $fanout_limit
set cts_buffer_distance 160
# The tree builder picks buffers and inverters unasked, but on release 3.0's
# partition it kept to buffers alone (CTS-0934), which put 0.17 ns on the
# partition's insertion delay and 0.16 mW on its clock network, and left the
# top's partition pins 0.14 ns apart from its registers. Naming the cells
# that it had picked up to release 2.1 restores that tree, and at the top,
# whose tree took them anyway, it changes nothing.
set cts_options {-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}}
set sram_clock_pin A_CLK
set sram_clock clk
set clock_root_buffer sg13g2_buf_8
# The tree builder stands a tree's first cell at the centre of its sinks.
# With the 8-bit residual it put the partition's clk root, a buf_16, 560 um
# from the pin, so the pin took 0.086 pF where release 3.1 had 0.023, and
# the top's tree reached every copy 0.24 ns later. Moving the root to the
# pin spread the port registers from 0.06 to 0.16 ns, so at these designs a
# buffer beside each clock pin drives the tree's root where it stands.
set clock_pin_buffered {xtc_partition}
set clock_pin_buffer sg13g2_buf_8
# spare groups hang on the tree by a buffer each, some of them 1.1 mm from
# the nearest leaf
set spare_clock_buffer sg13g2_buf_8
set spare_clock_gate sg13g2_slgcp_1
set spare_gate_tie sg13g2_tielo
set spare_level_cost 60.0
set spare_clock_reach 200.0

# partition clock pins, aligned after routing
# Buffers that can stand in front of a partition's clock pin, with the
# delay that each adds there at the slow corner, as the clock stage's logs
# give them. Release 3.0's partition reaches its port registers some 0.09 ns
# sooner than release 2.0's, and its copies then needed about 0.39 ns in
# front of their pins, more than two buffers give.
set partition_clock_pin clk
set partition_test_pins {rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
set partition_clock_buffers {
  sg13g2_buf_16 0.10
  sg13g2_buf_8 0.10
  sg13g2_buf_4 0.13
}
set partition_clock_buffers_max 3
# the port budgets' skew between a top and a partition register at each
# grade, and the least gain that is worth a buffer, which is also kept in
# hand below the limit. The layout closes at the fast grade, so its limit
# decides: at the standard grade's 0.15 ns, two copies at 0.139 ns got no
# buffer.
set partition_skew_limit(standard) 0.15
set partition_skew_limit(fast) 0.133
set partition_skew_gain 0.01
set partition_clock_offset 5.0

# port buffers
# The partition's sample registers feed the exchange outputs on the far
# edge too, so they stand some 500 um from their input pins. Repair leaves
# port buffers as they are, and the smallest one took 0.55 ns to drive that
# wire at the slow corner, so the inputs get a stronger one.
set input_port_buffer sg13g2_buf_4

# repair
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# so slew and load limits are kept with a margin in percent.
set limit_margin 20
set setup_margin 0.0
# The top's port inputs are timed from the mean clock arrival into strip
# registers that its tree clocks some 0.2 ns early. Its repair takes a
# margin of its own, since without one they kept 0.19 ns at sign-off, and
# with 0.3 ns they kept 0.39 ns. At 0.5 ns the release 1.3 layouts kept
# 1.02 to 1.30 ns of func setup, against a target of 1.138 ns, on the path
# from corr_valid across the die to the shot control, so the margin lies
# above that target.
set top_setup_margin 1.3
# Repair after the global route reroutes what it touches, so there it keeps
# to the margin that the global route was reached with before.
set global_route_setup_margin 0.5
# The partition's lag-select decode into the replicas' half sums came out
# 0.07 ns slower than in release 3.0, once the lag selects' cells kept room
# beside them, at 0.287 ns on routed wires against a bar of 0.309 ns flat.
# The func round repairs setup on the routed layout up to this margin.
set func_eco_setup_margin(xtc_partition) 0.40
set hold_margin 0.08
# designs whose input port buffers hold repair leaves at their size
set hold_kept_port_buffers {sorrento_xtc}
# The shift round's setup repair keeps this much in hand, since its reset
# bypass had come out 0.03 ns over the limit after the func round.
set shift_setup_margin 0.2
# Hold cells that the routed layout's hold repair adds step down this list,
# largest first, on paths with less setup slack than the guard.
set hold_cell_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set hold_setup_guard 1.3
# Designs whose hold cells may go altogether. The top's clock stage pads
# its input registers on estimated wires, and at one seed a buf_1 left in
# front of three of corr_valid's registers cost them 0.3 ns of setup.
set hold_cell_removal {sorrento_xtc}
# A hold cell that stays at the smallest buffer in front of several loads is
# slow on their setup paths (a buf_1 took 0.55 ns into corr_valid's five
# registers), so at these designs it is tried larger in this order.
set hold_cell_sizes_up {sg13g2_buf_2 sg13g2_buf_4}
# Hold into the kit's SRAMs needs 0.1 ns more margin than other paths, so
# the paths into them are padded by that much.
set sram_hold_margin 0.1

# global route
# Crowding Metal2 slows the detailed router most, so it keeps the largest
# share of its tracks back. The lag selects' columns run their wires north
# and south across the Metal5 straps, whose via stacks take vertical tracks
# every 20 um, and with 65% of Metal2 and 15% of Metal4 kept back the route
# ended a track over at one or two such crossings, at places that moved
# with every change of placement (Robust closure, in runs/).
set route_adjustments {
  Metal1 0.5
  Metal2 0.60
  Metal3 0.5
  Metal4 0.10
  Metal5 0.15
  TopMetal1 0.15
}
# The top's capacity lies in its strips and channels, where cells stand
# sparsely and take few tracks for their pins, so it keeps far less back
# than the partition. The east-west layers keep as much back as the
# north-south ones: at 15% the c01 mouth and the south strip's top row ran
# a track or two over at most seeds, while the detailed router has ended
# every top since release 1.3 with no violation.
set top_route_adjustments {
  Metal1 0.5
  Metal2 0.1
  Metal3 0.1
  Metal4 0.1
  Metal5 0.1
  TopMetal1 0.1
}
set congestion_iterations 100
# rounds of room around edges left over capacity, and how far around, in um
set spread_rounds 3
set spread_margin 7.2
# nets are weighted by their slack
set critical_nets 10
set diode_cell sg13g2_antennanp
set antenna_margin 30
set block_input_diodes 1

# detailed route
set route_iterations 64

# finish
# Decap cells beside some wires break Metal1 spacing once routed, so only
# plain fill goes in after the route.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules
# The SRAM layouts hold placeholder cells that have no shapes.
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
