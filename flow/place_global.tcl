source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_kit slow [env_or BLOCKS ""]
read_db [stage_path 1_floorplan odb]
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal [expr {$design eq "xtc_partition" ? $partition_signal_layers : $top_signal_layers}]
set_dont_use $dont_use_cells

# rings into u_part0 and u_part1
# The ring node stands in the middle of the top region, so the shortest way
# to u_part0's west pins runs through c01, which the buses of u_part0 and
# u_part1 already fill. Each bit passes two fixed buffers at the ends of
# the north strip instead, and so takes the north strip and the west strip.
# The ring from u_part0's east pins to u_part1's west pins takes the same
# way, two rows higher, which leaves c01 to the exchange and the cleaned
# samples of u_part0.
if {$design ne "xtc_partition"} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $ring_waypoint_cell]
  set box [[$block findInst u_part0] getBBox]
  set strip_y [expr {([$box yMax] + [[$block getCoreArea] yMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $strip_y && $strip_y < [$row_box yMax] && [$row_box xMin] < [$box xMin]} {
      set strip_row_y [$row_box yMin]
    }
  }
  set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {target row_shift} {u_part0 0 u_part1 2} {
    set row_y [expr {$strip_row_y + $row_shift * [ord::microns_to_dbu $row_height]}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $row_y && [$row_box xMin] < [$box xMin]} {
        set waypoint_row $row
      }
    }
    set row_x [[$waypoint_row getBBox] xMin]
    set row_orient [$waypoint_row getOrient]
    set bit 0
    foreach iterm [[$block findInst $target] getITerms] {
      if {![string match ring_in_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set previous $net
      foreach {side x} [list east [expr {[$box xMax] + [ord::microns_to_dbu $ring_waypoint_offset]}] \
                             west [expr {[$box xMin] - [ord::microns_to_dbu $ring_waypoint_offset]}]] {
        set name ring_waypoint_${target}_${side}_$bit
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set next [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $next
        set x [expr {$x + $bit * [$buffer_master getWidth] * 2 * ($side eq "east" ? 1 : -1)}]
        $buffer setOrient $row_orient
        $buffer setLocation [expr {$row_x + ($x - $row_x) / $site_step * $site_step}] $row_y
        $buffer setPlacementStatus FIRM
        set_dont_touch [get_cells $name]
        set previous $next
      }
      $iterm disconnect
      $iterm connect $previous
      incr bit
    }
    puts "ring into $target: $bit bits through the north strip"
  }
  global_connect
}

# placement
if {$design eq "xtc_partition"} {
  set place_density $partition_place_density
} else {
  set place_seed [env_or TOP_PLACE_SEED $top_place_seed]
}
global_placement -timing_driven -density $place_density -random_seed $place_seed

# scan chains
scan_stitch $design
global_connect

# checks
check_constrained $design
check_macros
check_supply global

# netlist for the equivalence check
write_verilog [stage_path ${design}_place_global v]

estimate_parasitics -placement
report_timing_summary 2_place_global
report_area 2_place_global
save_stage 2_place_global
