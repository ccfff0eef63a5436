source [file join [file dirname [info script]] common.tcl]

# Each view is written in a session of its own with one corner loaded, so
# that no corner's delays leak into another corner's view.
set view $::env(VIEW)
set flow_mode views
set source_stage [env_or ABSTRACT_STAGE 3_place_detail]

if {$view eq "lef"} {
  read_kit ""
  read_db [stage_path $source_stage odb]
  write_abstract_lef -bloat_occupied_layers [stage_path xtc_partition lef]
  exit 0
}

# The driving cells of the constraints would be counted into every arc of
# the model, and the top's own drivers again on top, so they are dropped.
proc constraints_without_drivers {sdc result} {
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set handle [open $result w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $handle $line
    }
  }
  close $handle
}

set corner $view
read_kit $corner
read_db [stage_path $source_stage odb]
set sdc [stage_path xtc_partition.$corner.abstract sdc]
constraints_without_drivers $::env(SDC) $sdc
read_constraints $sdc
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name xtc_partition_$corner [stage_path xtc_partition.$corner lib]
