source [file join [file dirname [info script]] route_common.tcl]

# Each view is written from the final layout in a session of its own, with
# one corner and that corner's extraction loaded. The clocks are propagated,
# so the timing view carries the latency of the partition's tree, which the
# top's tree allows for.
set view $::env(VIEW)
set folder $::env(VIEW_DIR)
file mkdir $folder

if {$view eq "lef"} {
  read_corners {}
  read_db [stage_path 6_final odb]
  write_abstract_lef -bloat_occupied_layers [file join $folder xtc_partition.lef]
  exit 0
}

# The driving cells of the constraints would be counted into every arc of
# the model, and the top's own drivers again on top, so they are dropped.
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set sdc [file join $folder xtc_partition.$view.sdc]
set handle [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle

set route_corners [list $view]
read_corners $route_corners
read_db [stage_path 6_final odb]
set_wire_values
read_constraints_after_tree $sdc "read_spef [stage_path 6_final.$view spef]"
report_corners 7_view_$view
write_timing_model -library_name xtc_partition_$view [file join $folder xtc_partition.$view.lib]
