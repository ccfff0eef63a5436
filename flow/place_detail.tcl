source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_kit slow [env_or BLOCKS ""]
read_db [stage_path 2_1_spares odb]
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal [expr {$design eq "xtc_partition" ? $partition_signal_layers : $top_signal_layers}]
set_dont_use $dont_use_cells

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
