# kit
set kit_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
# The sign-off reads every DEF with the platform's technology LEF, whose
# generated via rules are named apart from the kit's (viagen56 for
# viaTop1Array), so the layout is built with that LEF alone.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set sram_corner_suffix(slow) slow_1p08V_125C
set sram_corner_suffix(typ) typ_1p20V_25C
set sram_corner_suffix(fast) fast_1p32V_m55C
set site CoreSite
set row_height 3.78
set site_width 0.48
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing
set ocv_derate 0.05
set setup_uncertainty_share 0.03
set hold_uncertainty 0.05

# The partition's timing model turns the recovery checks of its raw reset
# pins into setup arcs, which only the set_max_delay on the reset ports
# bounds, and the constraint check counts such pins as unconstrained. Both
# edges were seen bounded by that max delay.
set constrained_by_max_delay(sorrento_xtc) {u_part*/rst_n u_part*/ring_rst_n}

# scan
set scan_swap {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains(xtc_partition) {
  clk      scan_in[0] scan_out[0]
  ring_clk scan_in[1] scan_out[1]
}
set scan_chains(sorrento_xtc) {
  clk      scan_in[8] scan_out[8]
  ring_clk scan_in[9] scan_out[9]
}
# a chain must not end on the first stage of a synchroniser
set scan_no_chain_end {*stage1*}
set scan_band 30.0

# partition floorplan
set partition_utilization 0.52
set partition_utilization_tolerance 0.01
# outline of release 1.0, from its synthesized area at that utilization
set partition_frozen_outline {1035.20 933.66}
set partition_aspect 0.9
set core_margin 7.56
set sram_halo 15.0
set sram_pin_band 20.0
set sram_pin_band_density 50
# the two accumulator banks are told apart by instance name, bank 0 first
set sram_bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_coef_master RM_IHPSG13_1P_256x16_c2_bm_bist
set partition_pins(west) {smp_* nbr_in_lo* nbr_out_lo* ring_in_* clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in*}
set partition_pins(east) {nbr_in_hi* nbr_out_hi* rb_* cw_* ring_out_* scan_out*}
set partition_pins(south) {cln_*}
set partition_pins(north) {}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set partition_signal_layers Metal1-Metal5
set partition_top_layer Metal5

# power grid, both levels
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch_target 75.6
set mesh_layer Metal5
set mesh_width 1.6
set mesh_rails 12
# Metal5 straps lie centred over rails of their own net (even rails VSS, odd
# rails VDD), so the stacks from the rails up to TopMetal1 never cross a
# strap of the other net. The grid builder takes offsets to strap centres.
set mesh_pitch [expr {$mesh_rails * $row_height}]
set mesh_offset [expr {2 * $row_height}]
set mesh_spacing [expr {5 * $row_height - $mesh_width}]
set sram_mesh_width 1.6
set sram_mesh_pitch 20.0
set supply_nets {VDD VSS}

# top floorplan
set west_strip 80.0
set south_strip 60.0
set channel_width 40.0
set top_core_margin 3.78
set channel_max 40.0
set c01_mouth_keepout 36.0
# Bands of 100 um at the channel ends left the global route a track short
# just past them, 90 to 130 um from the keepout at c01 and from the top of
# c23, so they reach 160 um.
set channel_end_band 160.0
set c01_end_band 160.0
# three gcell rows: with one row under the band the row below it ran a
# track short at three of four seeds once c12 and c23 had their tracks
set south_top_band 22.0
set channel_end_density 40
set partition_instances {u_part0 u_part1 u_part2 u_part3}
set partition_halo 2.0
set strip_registers {west u_input_regs.* south u_output_regs.*}
set top_pins(west) {corr_*}
set top_pins(south) {det_*}
set top_pins(notch) {strobe_*}
set notch_pin_inset 0.21
set top_pins(ring) {ring_in_* ring_out_*}
set top_pins(north) {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in* scan_out*}
set top_signal_layers Metal1-TopMetal1
set top_top_layer TopMetal1
set channel_pair_width 2.2
set channel_pair_gap 6.0

# placement
set place_density 0.60
# The partition's lag-select logic packed to that density ran Metal2 a track
# short in the global route, where the partition has room to spread.
set partition_place_density 0.55
set padded_masters(xtc_partition) {sg13g2_a22oi_1 sg13g2_nand4_1 sg13g2_and4_1}
set place_seed 1
# Of seeds 1 to 4, seeds 1 and 3 meet every bar of release 3.2 at both
# grades, and seed 3 keeps the more setup and the less port skew. Seeds 2
# and 4 miss the fast grade's port skew by 4 and 8 ps, where the clock
# stage's steps are too coarse for their copies' spread (Eight-bit residual
# of release 3.2, in runs/).
set top_place_seed 3
# nets of this many loads and more get a buffer tree by place
set fanout_limit 8
set fanout_tree_min 64
set fanout_tree_buffer sg13g2_buf_8
# resets whose trees no repair changes, each from a root buffer of its own
set fanout_tree_kept(xtc_partition) {ring_rst_n}
set fanout_tree_kept(sorrento_xtc) {rst_n ring_rst_n}
set fanout_tree_root_buffer sg13g2_buf_16
# reset ports whose own nets get such a tree, whatever their fanout
set fanout_tree_port_nets(sorrento_xtc) {rst_n ring_rst_n}
set clock_pin_names {CLK A_CLK GATE clk ring_clk}
set ring_waypoint_cell sg13g2_buf_4
set ring_waypoint_offset 12.0

# spare cells
# Each group holds one mix, tied by its own tie cells. A mix lists cell and
# count, and a site is a group name with the cells whose centre it takes.
set spare_prefix spare_
set spare_tie_fanout 8
set spare_flop_master sg13g2_sdfrbpq_1
set spare_mix(logic) {
  sg13g2_inv_1     2
  sg13g2_inv_4     1
  sg13g2_buf_1     1
  sg13g2_buf_4     1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_a21oi_1   1
  sg13g2_a22oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_xnor2_1   1
  sg13g2_sdfrbpq_1 3
}
set spare_mix(control) {
  sg13g2_inv_1     2
  sg13g2_buf_1     1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_sdfrbpq_1 2
}
set spare_mix(station) {
  sg13g2_buf_4     2
  sg13g2_inv_1     1
  sg13g2_nand2_1   1
  sg13g2_nor2_1    1
  sg13g2_sdfrbpq_1 2
}

# partition groups: one at each control block, then a grid over the rest
set spare_sites(xtc_partition) {
  shot      clk      {u_shot.*}
  ring      ring_clk {u_ring_node.*}
  active    clk      {u_active.*}
  coef      clk      {u_coef.*}
  readback  clk      {u_readback.*}
  banks     clk      {u_banks.*}
  stats     clk      {g_stats*}
}
set spare_grid(xtc_partition) {3 3}
# The groups are those of release 1.1. Left to the merge and clearance
# rules, a new placement moved control centres enough to add a group for
# g_stats and to trade grid11 for grid12.
set spare_groups(xtc_partition) {shot ring active coef readback banks grid00 grid20 grid01 grid21 grid02 grid11}
set spare_grid_clearance 150.0

# top groups: the three control groups of the top region; the bus stations
# follow from the channels and strips
set spare_sites(sorrento_xtc) {
  update    clk      {u_update_engine.* u_rb_queues.*}
  ring      ring_clk {u_ring_node.* u_status_cross.*}
  commit    clk      {u_commit_ctrl.* u_shot_ctrl.*}
}
set spare_grid(sorrento_xtc) {0 0}
