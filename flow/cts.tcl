source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] mesh_openings.tcl]

set design $::env(DESIGN)
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path 3_place_detail odb]
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal [signal_layers $design]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# grid
open_mesh_walls $mesh_via_pitch $mesh_via_cuts
check_supply placed

# port buffers
# Sign-off wants a buffer at every port that switches, and placement leaves
# many outputs driven straight from their registers.
buffer_ports

# SRAM clock pins
# The tree builder puts the SRAMs on a tree of their own, which can clock
# them well before the registers, and hold repair then pads every path into
# them. Their clock pins are taken off the clock net here and hung on the
# register tree once it stands.
set sram_clocks {}
foreach inst [instances_of $sram_masters] {
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $inst [$iterm getNet]
  $iterm disconnect
}

# clock tree
set strips [release_strips]
if {$cts_buffer_distance ne ""} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_options
mend_clock_roots

# Each SRAM takes a buffer of its own on the input net of the nearest
# ungated leaf buffer, so that its pin sees the registers' latency. A net
# that already drives as many loads as the fanout limit allows is passed
# over.
foreach {inst root} $sram_clocks {
  lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $root] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > $fanout_limit} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf of the clock tree can take [$inst getName]"
  }
  # the buffer and its net need different names, or the written netlist
  # declares one name twice
  set name [$inst getName]_clock
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  [$inst findITerm $sram_clock_pin] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clocked from the input of %s, %.0f um away" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
restore_strips $strips
detailed_placement

# timing repair
# The port budgets follow the tree, so the constraints are read again once
# it stands, before any repair.
read_constraints_after_tree $::env(SDC) {estimate_parasitics -placement}
estimate_parasitics -placement
report_corners 4_cts_tree
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
pad_sram_hold $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
pad_sram_hold 0.0

# legalisation
join_strip_groups
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 4_cts_placement.rpt]
global_connect

# checks
check_macros
check_supply placed
check_scan_chains $design

estimate_parasitics -placement
report_corners 4_cts
report_area 4_cts
save_stage 4_cts
