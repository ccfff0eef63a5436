source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_kit slow [env_or BLOCKS ""]
read_db [stage_path 2_1_spares odb]
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal [expr {$design eq "xtc_partition" ? $partition_signal_layers : $top_signal_layers}]
set_dont_use $dont_use_cells

# fanout trees
# Left to the repair, the resets of the top ran as one chain of some 70
# buffers through the strips, each buffer taking a few registers on the way,
# and missed recovery by 1.8 ns. Nets of many loads get a tree of their own
# instead, split by place into groups of the fanout limit, with a buffer at
# the centre of each group.
proc load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc split_by_place {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_place [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc build_fanout_tree {net loads} {
  global fanout_limit fanout_tree_buffer fanout_tree_count
  set block [ord::get_db_block]
  if {[llength $loads] <= $fanout_limit} {
    foreach item $loads {
      [lindex $item 0] connect $net
    }
    return
  }
  set parts [expr {min($fanout_limit, ([llength $loads] + $fanout_limit - 1) / $fanout_limit)}]
  foreach group [split_by_place $loads $parts] {
    if {[llength $group] == 1} {
      [lindex $group 0 0] connect $net
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set name fanout_tree_$fanout_tree_count
    incr fanout_tree_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_tree_buffer] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    build_fanout_tree $output $group
  }
}

# Loads in a strip's placement group get a branch of their own, with its
# buffers in the strip. Grouped with loads outside it, the top's reset had a
# buffer centred over a partition, which legalisation put into the nearest
# channel, and each repair after it strung more repeaters from there to the
# west strip (44 buffers and 5.6 ns at one seed).
proc build_grouped_tree {net loads} {
  global fanout_limit fanout_tree_buffer fanout_tree_count
  set block [ord::get_db_block]
  set by_group [dict create]
  foreach item $loads {
    set group [[[lindex $item 0] getInst] getGroup]
    dict lappend by_group [expr {$group eq "NULL" ? "" : [$group getName]}] $item
  }
  set top_loads [expr {[dict exists $by_group ""] ? [dict get $by_group ""] : {}}]
  dict for {name items} $by_group {
    if {$name eq ""} {
      continue
    }
    if {[llength $items] <= $fanout_limit} {
      lappend top_loads {*}$items
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach item $items {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $items]}]
    set y [expr {$sum_y / [llength $items]}]
    set branch fanout_tree_$fanout_tree_count
    incr fanout_tree_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_tree_buffer] ${branch}_buffer]
    set output [odb::dbNet_create $block $branch]
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$block findGroup $name] addInst $buffer
    build_fanout_tree $output $items
    lappend top_loads [list [$buffer findITerm A] $x $y]
  }
  build_fanout_tree $net $top_loads
}

# Synthesis has already buffered such nets, without regard to place, so
# each net that no buffer drives is followed through its buffers to its
# last loads, and those buffers are taken out first.
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_load {iterm} {
  global clock_pin_names
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in $clock_pin_names}]
}

# Reset trees kept as built
# The repairs size every cell for area on paths that meet, and buffer
# reset nets against crosstalk in each round. They took the partition's
# ring reset tree down to single-drive buffers strung in chains of up to
# seven, which its timing view carried into the top as the ring_rst_n arc,
# and at the top they strung 20 to 40 repeaters on the core reset to the
# shot control and the west strip, one round after another. The trees
# behind the listed ports are therefore kept as built, from a strong buffer
# beside the reset's driver, and their buffers and nets are left to no
# repair.
proc combinational {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in $::clock_pin_names} {
      return 0
    }
  }
  return 1
}

proc nets_behind_ports {ports} {
  set block [ord::get_db_block]
  set reached {}
  set pending {}
  foreach name $ports {
    lappend pending [[$block findBTerm $name] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![combinational $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $reached
}

set block [ord::get_db_block]
set kept_ports [expr {[info exists fanout_tree_kept($design)] ? $fanout_tree_kept($design) : {}}]
set kept_nets [nets_behind_ports $kept_ports]
# The top's raw resets run across the die to the partitions' reset pins,
# and the repairs strung 20 to 40 repeaters on them (2.7 ns into u_part2 at
# one seed), so those port nets get a kept tree however few their loads.
set kept_port_nets {}
if {[info exists fanout_tree_port_nets($design)]} {
  foreach name $fanout_tree_port_nets($design) {
    lappend kept_port_nets [[[$block findBTerm $name] getNet] getName]
  }
}
set fanout_tree_count 0
set kept 0
set roots {}
foreach net [$block getNets] {
  set driver [net_driver_inst $net]
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ($driver eq "" || ![is_buffer $driver])} {
    lappend roots $net
  }
}
foreach net $roots {
  set loads {}
  set buffers {}
  set clocked 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
        if {[clock_load $iterm]} {
          set clocked 1
        }
      }
    }
  }
  set port_tree [expr {[$net getName] in $kept_port_nets && [llength $loads] > 1}]
  if {$clocked || ([llength $loads] < $fanout_tree_min && !$port_tree)} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set before $fanout_tree_count
  set keep [dict exists $kept_nets [$net getName]]
  set tree_net $net
  if {$keep} {
    set name fanout_tree_$fanout_tree_count
    incr fanout_tree_count
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_tree_root_buffer] ${name}_buffer]
    set tree_net [odb::dbNet_create $block $name]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $tree_net
    set driver [net_driver_inst $net]
    if {$driver ne ""} {
      lassign [$driver getLocation] x y
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    }
    $root setLocation $x $y
    $root setPlacementStatus PLACED
  }
  build_grouped_tree $tree_net [lmap iterm $loads {concat [list $iterm] [load_location $iterm]}]
  if {$keep} {
    for {set index $before} {$index < $fanout_tree_count} {incr index} {
      set buffer [$block findInst fanout_tree_${index}_buffer]
      $buffer setDoNotTouch 1
      [[$buffer findITerm X] getNet] setDoNotTouch 1
      incr kept
    }
  }
  puts "fanout tree: [$net getName], [llength $loads] loads, [llength $buffers] buffers out, [expr {$fanout_tree_count - $before}] in[expr {$keep ? ", kept" : ""}]"
}
puts "fanout trees kept: $kept buffers behind [join $kept_ports {, }]"

# repair
# The scan enable reaches every flop and gets its buffer tree here, under
# the kit's fanout limit of 8. Setup is repaired on the placement's wires,
# which at the top run across the die between the strips and the
# partitions.
estimate_parasitics -placement
repair_design
repair_timing -setup

# legalisation
# Repair buffers join no placement group, and the legaliser moves every cell
# that is no member out of a strip, at times by hundreds of um. Each such
# cell that lies in a strip joins that strip's group first.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]
            && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
# The lag selects' AND-OR cells stand in columns whose wires all run north
# and south, so each keeps a site of room on either side.
if {[info exists padded_masters($design)]} {
  set_placement_padding -masters $padded_masters($design) -left 1 -right 1
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 3_place_detail_placement.rpt]
global_connect

# checks
check_macros
check_supply placed

estimate_parasitics -placement
report_timing_summary 3_place_detail
report_area 3_place_detail
save_stage 3_place_detail
