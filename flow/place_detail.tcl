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

set block [ord::get_db_block]
set fanout_tree_count 0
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
  if {$clocked || [llength $loads] < $fanout_tree_min} {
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
  build_fanout_tree $net [lmap iterm $loads {concat [list $iterm] [load_location $iterm]}]
  puts "fanout tree: [$net getName], [llength $loads] loads, [llength $buffers] buffers out, [expr {$fanout_tree_count - $before}] in"
}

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
