source [file join [file dirname [info script]] route_common.tcl]

# As with the partition, each view is written from the final layout in a
# session of its own with one corner, its extraction and the sign-off's
# cell library loaded, and the partitions are read through their final
# views of that corner.
set design $::env(DESIGN)
set view $::env(VIEW)
set flow_mode views
set folder $::env(VIEW_DIR)
set blocks [env_or BLOCKS ""]
file mkdir $folder

if {$view eq "lef"} {
  read_corners {} $blocks
  read_db [stage_path 6_final odb]
  set lef [file join $folder $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # obstructions over the L
  # The abstract blocks the whole bounding box on every layer, TopMetal2
  # and the notch included, which the chip needs for its grid and for the
  # laser-trigger block. The obstructions are written again over the die's
  # own outline, on the routing layers that the top uses, and the same
  # outline goes on the overlap layer as the block's footprint.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set polygon {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend polygon [ord::dbu_to_microns [expr {$x - [$die xMin]}]] [ord::dbu_to_microns [expr {$y - [$die yMin]}]]
  }
  set top_level [[[[ord::get_db] getTech] findLayer $top_top_layer] getRoutingLevel]
  set obstructions "  OBS\n    LAYER OVERLAP ;\n      POLYGON $polygon ;\n"
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      append obstructions "    LAYER [$layer getName] ;\n      POLYGON $polygon ;\n"
    }
  }
  append obstructions "  END\n"

  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
    flow_fail "the abstract of $design has no obstruction section to replace"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  exit 0
}

# constraints without drivers
# The ports' driving cells would be counted into every arc of the model,
# and the chip's own drivers again on top, so they are dropped.
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set sdc [file join $folder $design.$view.sdc]
set handle [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle

set route_corners [list $view]
read_corners $route_corners $blocks
read_db [stage_path 6_final odb]
set_wire_values
read_constraints_after_tree $sdc "read_spef [stage_path 6_final.$view spef]"
report_corners 7_view_$view
write_timing_model -library_name ${design}_$view [file join $folder $design.$view.lib]
