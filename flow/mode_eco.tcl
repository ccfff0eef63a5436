source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Hold is repaired on the routed layout and its extraction, once in each
# sign-off mode and with that mode's constraints, since the estimates of
# the global route clocked some input registers 0.3 ns later than routed
# wires do and hold repair there padded paths that needed none. The shift
# round also repairs setup, which takes in the reset bypass under
# test_mode. Only the cells that a round adds or resizes are placed and
# routed anew.
set design $::env(DESIGN)
set mode $::env(MODE)
set stage $::env(STAGE)
set_thread_count [env_or THREADS 8]
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path $::env(ECO_FROM) odb]
set_wire_values
set_routing_layers -signal [signal_layers $design]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set parasitics {}
foreach corner $route_corners {
  lappend parasitics "read_spef -corner $corner [stage_path $::env(ECO_FROM).$corner spef]"
}
read_constraints_after_tree constraints/$design.$mode.sdc [join $parasitics "; "]
report_corners ${stage}_before

# cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# At the top a repair buffer's routed load came out over its limit (a
# sg13g2_buf_1 at 304.5 fF against 300), which the estimates had hidden, so
# the top's loads and slews are repaired once more on routed wires.
global_route -start_incremental
if {$design ne "xtc_partition"} {
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
if {$mode eq "shift"} {
  repair_timing -setup -setup_margin [expr {max($setup_margin, $shift_setup_margin)}]
} elseif {[info exists func_eco_setup_margin($design)]} {
  repair_timing -setup -setup_margin $func_eco_setup_margin($design)
}
pad_sram_hold $sram_hold_margin
repair_hold $hold_margin

# The hold repair pads in whole delay cells, and on the partition's input
# paths it put 0.77 ns where 0.6 ns less would have kept the margin, with
# setup the worse for it. Each new hold cell on a path with less setup
# slack than the guard steps down to a smaller cell while its hold slack
# stays over the margin and its setup slack grows. This takes in the hold
# cells of earlier stages and the port buffers that hold repair resized.
set trimmed 0
set sized_up 0
set removed {}
set removed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set step [lsearch $hold_cell_steps [[$inst getMaster] getName]]
  if {$step < 0 || ![regexp {^(hold|input)\d+$} $name]} {
    continue
  }
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  while {$step < [llength $hold_cell_steps] - 1 && [set setup [get_property $output slack_max]] < $hold_setup_guard} {
    set before [lindex $hold_cell_steps $step]
    replace_cell [get_cells $name] [lindex $hold_cell_steps [expr {$step + 1}]]
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    if {[get_property $output slack_min] < $hold_margin || [get_property $output slack_max] <= $setup} {
      replace_cell [get_cells $name] $before
      set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      break
    }
    incr step
    incr trimmed
  }

  # A hold cell that the smallest buffer does not make worth keeping goes,
  # when its path keeps the margin without it.
  if {$design in $hold_cell_removal && $step == [llength $hold_cell_steps] - 1 && [regexp {^hold\d+$} $name]
        && [get_property $output slack_max] < $hold_setup_guard} {
    set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {[get_property $output slack_min] - $delay >= $hold_margin} {
      lappend removed_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
      remove_buffers [get_cells $name]
      lappend removed $name
      continue
    }
  }

  # A kept hold cell at the smallest buffer takes a larger one while its
  # hold margin stays and its setup slack grows.
  if {$design in $hold_cell_removal && $step == [llength $hold_cell_steps] - 1 && [regexp {^hold\d+$} $name]} {
    foreach larger $hold_cell_sizes_up {
      set setup [get_property $output slack_max]
      if {$setup >= $hold_setup_guard} {
        break
      }
      set before [[$inst getMaster] getName]
      replace_cell [get_cells $name] $larger
      set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      if {[get_property $output slack_min] < $hold_margin || [get_property $output slack_max] <= $setup} {
        replace_cell [get_cells $name] $before
        set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        break
      }
      incr sized_up
    }
  }
}
puts "hold cells stepped down: $trimmed, removed: [llength $removed], sized up: $sized_up"
pad_sram_hold 0.0
if {$design ne "xtc_partition" && $block_input_diodes} {
  add_block_diodes
}

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_strip_groups
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# nets of the changed cells lose their wires and are routed again
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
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
global_connect

# checks
check_placement -verbose -report_file_name [report_file ${stage}_placement.rpt]
check_supply placed
check_scan_chains $design

lassign [count_markers [report_file ${stage}_drc.rpt]] markers outline_markers
report_line $stage route "drc $markers drc_outline $outline_markers antennas $antennas changed_cells [llength $changed] rerouted_nets $touched"
report_area $stage
save_stage $stage
