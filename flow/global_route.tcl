source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path 4_cts odb]
set_wire_values
read_constraints_after_tree $::env(SDC) {estimate_parasitics -placement}
set_routing_layers -signal [signal_layers $design]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# block diodes
# The partition's abstract in the top's database carries no antenna areas,
# so a long wire into one of its inputs, or out of one of its outputs into a
# gate, can break the rule in the layout while the antenna check passes.
# Each such input and gate gets a diode beside it, here and again in the
# ECO stages, since repair put a tie cell 480 um from a pin of u_part0 and
# that net broke the rule on TopMetal1.
if {$design ne "xtc_partition" && $block_input_diodes} {
  add_block_diodes
  join_strip_groups
  detailed_placement
}

# layers
set routing_range [split [signal_layers $design] -]
set routing_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq [lindex $routing_range 0]} {
    set inside 1
  }
  if {$inside} {
    lappend routing_layers [$layer getName]
  }
  if {[$layer getName] eq [lindex $routing_range 1]} {
    set inside 0
  }
}
if {$design ne "xtc_partition"} {
  set route_adjustments $top_route_adjustments
}
foreach {layer adjustment} $route_adjustments {
  if {$layer in $routing_layers} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# notch floor
# The notch floor lies one core margin above u_part3, and that gap is the
# shortest way from the top region to u_part3's east edge, with room for a
# dozen wires. Left open, the router crowds the readback and coefficient
# buses into it and does not converge, so it is closed to signals and
# those buses take c23, the south strip and the east strip as planned. The
# blockage serves the global router only and is taken out again before the
# database is saved, because supply wires of the grid cross that gap.
set notch_blockages {}
if {$design ne "xtc_partition"} {
  set die [$block getDieArea]
  set notch_floor [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    if {[$box yMax] < $notch_floor && [$box xMax] > 2 * [$die xMax] / 3} {
      foreach layer_name $routing_layers {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        lappend notch_blockages [odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$die xMax] $notch_floor]
      }
      puts "notch floor: closed above $name, [ord::dbu_to_microns [expr {$notch_floor - [$box yMax]}]] um"
    }
  }
}

# global route
file delete [report_file 5_1_global_route_congestion.rpt] [report_file 5_1_global_route_first_congestion.rpt]
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets \
  -congestion_report_file [report_file 5_1_global_route_congestion.rpt] -verbose
set route_log [utl::teeStringEnd]
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  flow_fail "the global route printed no congestion table"
}
if {[file exists [report_file 5_1_global_route_congestion.rpt]]} {
  file copy -force [report_file 5_1_global_route_congestion.rpt] [report_file 5_1_global_route_first_congestion.rpt]
}
estimate_parasitics -global_routing
report_corners 5_1_global_route_first

# repair
# Hold is repaired on the routed layout, in an ECO stage for each mode.
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin [expr {min($setup_margin, $global_route_setup_margin)}]
join_strip_groups
detailed_placement

# The congestion report is written anew after the incremental route, with
# one entry for each gcell edge over its adjusted capacity, and not at all
# where there is none.
# An incremental route that ends with no overflow writes the markers of
# the route before it into the report (GRT-1279), so those are dropped.
proc end_incremental_route {} {
  set report [report_file 5_1_global_route_congestion.rpt]
  file delete $report
  utl::teeStringBegin
  global_route -end_incremental
  set log [utl::teeStringEnd]
  if {[string match {*GRT-1279*} $log]} {
    file delete $report
  }
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
      incr overflow $tracks
    }
    close $handle
  }
  return $overflow
}
set final_overflow [end_incremental_route]

# local room
# The lag selects' AND-OR trees run their wires north and south, and beside
# the strap columns' via stacks the global route left one track over on a
# few gcell edges, which moved from place to place with any change of the
# global placement. Spreading the whole block clears them but lengthens
# the clock tree by 0.2 mW. The cells around each edge over its capacity get
# a site of room on each side instead, and are legalised and routed again.
proc congestion_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}
set spread_cells 0
for {set round 1} {$final_overflow > 0 && $round <= $spread_rounds} {incr round} {
  set padded {}
  foreach box [congestion_boxes [report_file 5_1_global_route_congestion.rpt]] {
    lassign $box x1 y1 x2 y2
    set x1 [ord::microns_to_dbu [expr {$x1 - $spread_margin}]]
    set y1 [ord::microns_to_dbu [expr {$y1 - $spread_margin}]]
    set x2 [ord::microns_to_dbu [expr {$x2 + $spread_margin}]]
    set y2 [ord::microns_to_dbu [expr {$y2 + $spread_margin}]]
    foreach inst [$block getInsts] {
      set bounds [$inst getBBox]
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
            && [$bounds xMax] > $x1 && [$bounds xMin] < $x2 && [$bounds yMax] > $y1 && [$bounds yMin] < $y2} {
        lappend padded [$inst getName]
      }
    }
  }
  set padded [lsort -unique $padded]
  if {[llength $padded] == 0} {
    break
  }
  incr spread_cells [llength $padded]
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  global_route -start_incremental
  join_strip_groups
  detailed_placement
  set final_overflow [end_incremental_route]
  puts "local room, round $round: [llength $padded] cells padded, overflow $final_overflow"
}

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file [report_file 5_1_global_route_antenna.rpt]]
global_connect

# checks
check_placement -verbose -report_file_name [report_file 5_1_global_route_placement.rpt]
check_supply placed
check_scan_chains $design

foreach blockage $notch_blockages {
  odb::dbObstruction_destroy $blockage
}

estimate_parasitics -global_routing
report_corners 5_1_global_route
report_area 5_1_global_route
report_line 5_1_global_route route "overflow_first $overflow overflow $final_overflow antennas $antennas spread_cells $spread_cells"
save_stage 5_1_global_route
