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
# Hold repair slowed such a buffer down to the smallest size, which then
# took 0.5 ns at the slow corner, so the inputs' buffers are kept as placed
# and hold is padded behind them. At the top, the smallest buffer that the
# repairs left on corr_valid drove its five registers 0.5 to 0.7 ns late.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $input_port_buffer]} {
      [$iterm getInst] setDoNotTouch true
    }
  }
}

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

# spare flop clocks
# Spare flops stand where a later fix may need a register, some of them far
# from any other sink, and the tree builder would balance every sink to the
# farthest one. Their clock pins are taken off before the tree and hung on
# it afterwards, outside its balancing.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [is_scan_flop $inst]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# clock tree
set strips [release_strips]
if {$cts_buffer_distance ne ""} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_options
mend_clock_roots

# clock pins buffered
if {$design in $clock_pin_buffered} {
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      set x [expr {max([$core xMin], min($pin_x, [$core xMax]))}]
      set y [expr {max([$core yMin], min($pin_y, [$core yMax]))}]
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_pin_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_pin -net_name ${name}_pin
      puts [format "clock %s: %s beside the pin at (%.1f, %.1f) um" $name $clock_pin_buffer \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}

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
  # Where every such input net is full, the pin joins the nearest leaf net
  # that has room, beside the registers that it feeds.
  if {$best eq ""} {
    foreach leaf [leaf_buffers $root] {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[llength [$leaf_net getITerms]] > $fanout_limit} {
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
    [$inst findITerm $sram_clock_pin] connect [[$best findITerm X] getNet]
    puts [format "%s: clocked from the leaf net of %s, %.0f um away" [$inst getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    continue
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
# Each spare group hangs on a tree net near the group's centre that has
# room under the fanout limit, through a chain of buffers beside that net's
# driver, one for each level that the net lies above the registers' nets.
# Its flops then see about the registers' latency, and no sink of the tree
# waits for them. A level that the chain makes up counts as so many um
# against a nearer net.
# depth of every net of the tree below the root, in cells, for the nets
# that carry the clock uninverted
proc clock_tree_nets {root} {
  set levels [dict create [$root getName] {0 0}]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [dict get $levels [$net getName]] depth inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$output ne "NULL" && ![dict exists $levels [$output getName]]} {
        dict set levels [$output getName] [list [expr {$depth + 1}] [expr {$inverted ^ ($kind eq "inv")}]]
        lappend pending $output
      }
    }
  }
  set depths [dict create]
  dict for {name level} $levels {
    if {![lindex $level 1]} {
      dict set depths $name [lindex $level 0]
    }
  }
  return $depths
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set spare_flop_groups [dict create]
foreach {inst root} $spare_clocks {
  if {![regexp "^${spare_prefix}(.+)_\\d+\$" [$inst getName] -> group]} {
    flow_fail "spare flop [$inst getName] belongs to no group"
  }
  dict lappend spare_flop_groups [list $group [$root getName]] $inst
}
# the gates' test enable comes from behind the port buffer of scan_en
set spare_gate_test_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads [lmap iterm [$spare_gate_test_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[regexp {^sg13g2_buf_} [[$port_buffer getMaster] getName]]} {
    set spare_gate_test_net [[$port_buffer findITerm X] getNet]
  }
}

set spare_buffers 0
dict for {key insts} $spare_flop_groups {
  lassign $key group root_name
  set depths [clock_tree_nets [$block findNet $root_name]]
  set register_depth 0
  dict for {name depth} $depths {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[is_register_clock $iterm] && $depth > $register_depth} {
        set register_depth $depth
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  set best ""
  set best_distance 0
  dict for {name depth} $depths {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set cost [expr {$distance + $spare_level_cost * max(0, $register_depth - $depth - 1)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no net of the clock tree can take spare group $group"
  }
  # Far groups take one buffer at least for each reach of wire, spread
  # from the net's driver towards the group, since the east group's clock
  # pins saw a slew of 0.28 ns behind one buffer beside the driver.
  set reach [expr {round($spare_clock_reach * [$block getDbUnitsPerMicron])}]
  set chain [expr {max(1, $register_depth - [dict get $depths [$best getName]], \
    int(ceil(double($best_distance) / $reach)))}]
  lassign [[net_driver $best] getLocation] start_x start_y
  set input $best

  # A clock gate heads the chain, held shut by a tie cell beside it and
  # opened by scan_en, so that unused spares and their chain take no clock
  # power in functional mode. A fix that takes a spare flop ties the gate's
  # enable high as well.
  set name clock_$spare_prefix${group}_gate
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_gate] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_gate_tie] ${name}_tie]
  set enable [odb::dbNet_create $block ${name}_enable]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$tie findITerm L_LO] connect $enable
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $spare_gate_test_net
  [$gate findITerm CLK] connect $input
  [$gate findITerm GCLK] connect $output
  foreach inst [list $gate $tie] {
    $inst setLocation $start_x $start_y
    $inst setPlacementStatus PLACED
  }
  $gate setDoNotTouch true
  $tie setDoNotTouch true
  set input $output

  for {set index 0} {$index < $chain} {incr index} {
    set location [list [expr {$start_x + ($centre_x - $start_x) * $index / $chain}] \
      [expr {$start_y + ($centre_y - $start_y) * $index / $chain}]]
    set name clock_$spare_prefix${group}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input $output
    incr spare_buffers
  }
  foreach inst $insts {
    [$inst findITerm CLK] connect $input
  }
  puts [format "spare group %s: %d flops on %s, level %d of %d, %d buffers, %.0f um away" $group \
    [llength $insts] [$best getName] [dict get $depths [$best getName]] $register_depth $chain \
    [ord::dbu_to_microns $best_distance]]
}
puts "spare clocks: $spare_buffers buffers"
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
repair_hold $hold_margin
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
