source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design xtc_partition
set stage $::env(STAGE)
set_thread_count [env_or THREADS 8]
read_corners $route_corners
read_db $::env(ECO_FROM)
set_wire_values
set_routing_layers -signal [signal_layers $design]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Instances by their plain names, as the netlist of the change writes them.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set start_cells [llength [$block getInsts]]

proc inst_of {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    flow_fail "eco: no instance $name"
  }
  return [dict get $by_name $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# new cells and nets
set added {}
set used_spares {}
set touched_nets {}

proc touch {net} {
  global touched_nets
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} || [$net getSigType] eq ""} {
    lappend touched_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc new_cell {master name point} {
  global added db
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_fail "eco: could not create $name ($master)"
  }
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A free spare of the master within reach of the point, else a new cell.
# Spares are taken only where the wires stay short, since every path of the
# change must meet 6.666 ns with the spare's own wires.
set spare_reach [ord::microns_to_dbu [env_or ECO_SPARE_REACH_UM 150]]
proc cell_at {master name point} {
  global block spare_prefix spare_reach used_spares
  set best ""
  set best_distance $spare_reach
  foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$inst in $used_spares} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    return [new_cell $master $name $point]
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 0
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend used_spares $best
  puts [format "eco: %s takes spare %s at %.1f um" $name [$best getName] [ord::dbu_to_microns $best_distance]]
  return $best
}

# registers that face the ports
# A flop whose data comes from an input port, or whose output reaches an
# output port, through buffers only, is a port register.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin in {D Q}} {
        dict set port_registers [$inst getName] 1
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
}
puts "eco: [dict size $port_registers] port registers"


# clock arrival at the port registers, from placement estimates
proc port_arrivals {} {
  global port_registers
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach name [dict keys $port_registers] {
    set inst [[ord::get_db_block] findInst $name]
    if {[clock_source [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] == 1} {
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc spread {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  return [expr {[lindex $values end] - [lindex $values 0]}]
}

read_constraints_after_tree $::env(SDC) "estimate_parasitics -placement"
set arrivals_before [port_arrivals]

# A spare flop of the group takes the flag's role. The group's gate enable
# leaves its tie for the group's high tie, and a spare flop that stays free
# takes the gate's old tie in place of one of its own tied pins, so that no
# tie cell is left without a load.
set eco_flag_group banks
set eco_port_skew_room 0.007
set opened_groups {}
set kept_spares {}
proc spare_flop {group role} {
  global block spare_prefix used_spares opened_groups kept_spares
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix${group}_* [$inst getName]] && [is_scan_flop $inst]
          && [[$inst findITerm Q] getNet] eq "NULL" && $inst ni $used_spares && $inst ni $kept_spares} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    flow_fail "eco: no free spare flop in group $group"
  }
  lappend used_spares $flop
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {D SCD SCE RESET_B}} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
  if {$group ni $opened_groups} {
    set gate [$block findInst clock_${spare_prefix}${group}_gate]
    if {$gate eq "NULL"} {
      flow_fail "eco: spare group $group has no clock gate"
    }
    set enable [pin_net $gate GATE]
    set high [$block findNet ${spare_prefix}${group}_hi_0]
    if {$high eq "NULL"} {
      flow_fail "eco: spare group $group has no high tie net"
    }
    $gate setDoNotTouch 0
    $enable setDoNotTouch 0
    $high setDoNotTouch 0
    wire $gate GATE $high
    $gate setDoNotTouch 1
    set keeper ""
    foreach inst [$block getInsts] {
      if {[string match $spare_prefix${group}_* [$inst getName]] && [is_scan_flop $inst]
            && [[$inst findITerm Q] getNet] eq "NULL" && $inst ni $used_spares} {
        set keeper $inst
      }
    }
    if {$keeper eq ""} {
      flow_fail "eco: spare group $group keeps no free flop for its gate's tie"
    }
    [pin_net $keeper D] setDoNotTouch 0
    wire $keeper D $enable
    lappend kept_spares $keeper
    lappend opened_groups $group
    puts "eco: spare group $group's clock gate opened, [$keeper getName]/D takes its old tie"
  }
  puts "eco: $role takes spare [$flop getName]"
  return $flop
}

# The chains as the flow checks them, with the used spare flops on them.
proc check_chains {design} {
  global scan_chains used_spares
  set block [ord::get_db_block]
  foreach {clock scan_in scan_out} $scan_chains($design) {
    set expected {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && [clock_source [$inst findITerm CLK]] eq $clock
            && (![string match spare_* [$inst getName]] || $inst in $used_spares)} {
        lappend expected $inst
      }
    }
    set net [[$block findBTerm $scan_in] getNet]
    set passed {}
    set end ""
    while {$net ne "NULL" && [llength $passed] <= [llength $expected]} {
      set next [chain_next $net $scan_out]
      if {[llength $next] != 1} {
        flow_fail "scan chain $scan_in: [llength $next] successors after [llength $passed] flops"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {$item ni $expected} {
        flow_fail "scan chain $scan_in passes [$item getName], which it should not"
      }
      lappend passed $item
      set net [[$item findITerm Q] getNet]
    }
    if {$end ne $scan_out || [llength $passed] != [llength $expected]} {
      flow_fail "scan chain $scan_in ends at '$end' after [llength $passed] of [llength $expected] flops"
    }
    set spares [llength [lmap inst $passed {expr {$inst in $used_spares ? $inst : [continue]}}]]
    puts "scan chain $scan_in -> $scan_out: [llength $passed] flops on $clock, intact, $spares of them used spares"
  }
}

# The net of the pin on the nearest flop whose name matches the pattern and
# whose net has a load to spare under the fanout limit.
proc roomy_net {target pin pattern} {
  global block fanout_limit spare_prefix
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match $spare_prefix* [$inst getName]]
          || ![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set gap [distance [center $inst] [center $target]]
    if {$best ne "" && $gap >= $best_distance} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [clock_source [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= $fanout_limit} {
      continue
    }
    set best $net
    set best_distance $gap
  }
  if {$best eq ""} {
    flow_fail "eco: no $pin net with room near [$target getName]"
  }
  return $best
}


# the change, one channel at a time
# The own sample one edge ahead of r8 (own_delay2) is compared with both
# full-scale codes, and the flag register loads the result. Each y8_delay3
# register of the channel's two pairs then loads zero on a flagged bin.
global_route -start_incremental
remove_fillers
set flag_flops {}
foreach {channel pairs} {low {0 1} high {2 3}} {
  set own {}
  for {set bit 0} {$bit < 12} {incr bit} {
    set flop [inst_of "u_cancel_$channel.own_delay2\[$bit\]\$_DFF_PP0_"]
    lappend own [pin_net $flop Q]
  }
  set here [mean_point [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {inst_of "u_cancel_$channel.own_delay2\[$bit\]\$_DFF_PP0_"}]]

  # full-scale detect
  set stem eco2_${channel}
  set terms {}
  foreach {master name inputs} [list \
      sg13g2_nand4_1 ones_0 [lrange $own 0 3] sg13g2_nand4_1 ones_1 [lrange $own 4 7] \
      sg13g2_nand3_1 ones_2 [lrange $own 8 10] sg13g2_nor4_1 zeros_0 [lrange $own 0 3] \
      sg13g2_nor4_1 zeros_1 [lrange $own 4 7] sg13g2_nor3_1 zeros_2 [lrange $own 8 10]] {
    set inst [cell_at $master ${stem}_$name $here]
    foreach pin {A B C D} net $inputs {
      if {$net ne ""} {
        wire $inst $pin $net
      }
    }
    set out [new_net ${stem}_$name]
    wire $inst Y $out
    lappend terms $out
  }
  set ones [new_net ${stem}_ones]
  set inst [cell_at sg13g2_nor3_1 ${stem}_ones $here]
  foreach pin {A B C} net [lrange $terms 0 2] {
    wire $inst $pin $net
  }
  wire $inst Y $ones
  set zeros [new_net ${stem}_zeros]
  set inst [cell_at sg13g2_and3_1 ${stem}_zeros $here]
  foreach pin {A B C} net [lrange $terms 3 5] {
    wire $inst $pin $net
  }
  wire $inst X $zeros
  set full [new_net ${stem}_full_scale]
  set select [cell_at sg13g2_mux2_1 ${stem}_select $here]
  wire $select A0 $ones
  wire $select A1 $zeros
  wire $select S [lindex $own 11]
  wire $select X $full

  # the flag register, beside the statistics of the channel's pairs
  set y8 [dict create]
  foreach pair $pairs {
    for {set bit 0} {$bit < 8} {incr bit} {
      dict lappend y8 $pair [inst_of "g_stats\[$pair\].u_stats.y8_delay3\[$bit\]\$_DFF_PP0_"]
    }
  }
  set stats_point [mean_point [concat {*}[dict values $y8]]]

  # The flag is a spare flop of the group nearest both channels' statistics.
  # The tree is frozen and every free leaf clock net is at the fanout limit
  # or clocks port registers, so no new flop can hang on one. The group's
  # clock gate is opened, its reset is the statistics' core reset, and it
  # joins the nearest chain just ahead of that chain's register.
  set flag [spare_flop $eco_flag_group "u_cancel_$channel.clipped"]
  set reset [roomy_net $flag RESET_B {^g_stats\[|^u_cancel_}]
  set enable [roomy_net $flag SCE {}]
  set neighbour ""
  set neighbour_distance 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set gap [distance [center $inst] [center $flag]]
    if {$neighbour ne "" && $gap >= $neighbour_distance} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set neighbour $inst
    set neighbour_distance $gap
  }
  set flag_net [odb::dbNet_create $block u_cancel_$channel.clipped]
  $flag_net setSigType SIGNAL
  touch $flag_net
  wire $flag D $full
  wire $flag RESET_B $reset
  wire $flag SCE $enable
  wire $flag SCD [pin_net $neighbour SCD]
  wire $neighbour SCD $flag_net
  wire $flag Q $flag_net
  lappend flag_flops $flag
  puts "eco: u_cancel_$channel.clipped is [$flag getName], ahead of [$neighbour getName] in its chain"

  # load gates of y8_delay3, one buffer a pair for the fanout limit
  foreach pair $pairs {
    set point [mean_point [dict get $y8 $pair]]
    set pair_flag [new_net ${stem}_clipped_$pair]
    set buffer [cell_at sg13g2_buf_1 ${stem}_clipped_$pair $point]
    wire $buffer A $flag_net
    wire $buffer X $pair_flag
    set bit 0
    foreach register [dict get $y8 $pair] {
      set data [pin_net $register D]
      set gate [new_cell sg13g2_nor2b_1 eco2_y8_${pair}_$bit [center $register]]
      set gated [new_net eco2_y8_${pair}_$bit]
      wire $gate A $pair_flag
      wire $gate B_N $data
      wire $gate Y $gated
      wire $register D $gated
      incr bit
    }
  }
}
foreach spare $used_spares {
  $spare setDoNotTouch 1
}

# placement of the new cells only
# Every start cell is locked while the new ones are legalised, so that
# none of them moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# port skew, before the detailed route
# The change must leave the port registers' clock arrivals where they
# were. Release 2.0's routed port skew is 0.126 ns against 0.133 ns at
# 6.666 ns, so their spread may grow by 7 ps at most.
set arrivals_after [port_arrivals]
set moved 0.0
dict for {name value} $arrivals_before {
  set moved [expr {max($moved, abs([dict get $arrivals_after $name] - $value))}]
}
set growth [expr {[spread $arrivals_after] - [spread $arrivals_before]}]
report_line $stage port_skew [format "port_registers %d spread_before %.4f spread_after %.4f growth %.4f largest_move %.4f room %.4f" \
  [dict size $arrivals_before] [spread $arrivals_before] [spread $arrivals_after] $growth $moved $eco_port_skew_room]
if {[dict size $arrivals_before] == 0 || $growth > $eco_port_skew_room} {
  flow_fail "eco: the port registers' clock spread grows by [format %.4f $growth] ns"
}

# wires of the touched nets
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
lassign [split [signal_layers $design] -] bottom_layer top_layer
detailed_route -output_drc [report_file ${stage}_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file [report_file ${stage}_antenna.rpt]]
if {$antennas > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc [report_file ${stage}_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file [report_file ${stage}_antenna.rpt]]
}

# fill
filler_placement -prefix FILLER_ $fill_cells
global_connect

# checks
check_placement -verbose -report_file_name [report_file ${stage}_placement.rpt]
check_macros
check_supply placed
check_chains $design
detailed_route -check_only -output_drc [report_file ${stage}_drc.rpt]
lassign [count_markers [report_file ${stage}_drc.rpt]] markers outline_markers

# results
save_stage $stage
write_verilog [stage_path $stage v]
set arguments [list --def [stage_path $stage def] --top $design \
  --map $platform_dir/sg13g2.map --out [stage_path $stage gds] \
  --allow-empty $gds_allow_empty --lef $tech_lef --lef $cell_lef \
  --gds $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend arguments --lef $kit_root/sg13g2_sram/lef/$master.lef --gds $kit_root/sg13g2_sram/gds/$master.gds
}
set handle [open [stage_path $stage gds_args] w]
foreach {option value} $arguments {
  puts $handle "$option\n$value"
}
close $handle

# record of the change
set handle [open [report_file ${stage}_cells.csv] w]
puts $handle "instance,cell,use,x_um,y_um"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,added,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,spare,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $handle
set handle [open [report_file ${stage}_nets.txt] w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
report_area $stage
report_line $stage checks \
  "drc $markers drc_outline $outline_markers antennas $antennas added [llength $added] spares [llength $used_spares] nets [llength $rerouted]"
if {$markers > 0 || $antennas > 0} {
  flow_fail "$markers router markers and $antennas antenna violations remain"
}
