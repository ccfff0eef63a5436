source [file join [file dirname [info script]] route_common.tcl]

# Each view is written from the final layout in a session of its own, with
# one corner and that corner's extraction loaded, and with the sign-off's
# cell library. The clocks are propagated, so the timing view carries the
# latency of the partition's tree, which the top's tree allows for.
set view $::env(VIEW)
set flow_mode views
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
read_corners $route_corners {}
read_db [stage_path 6_final odb]
set_wire_values
read_constraints_after_tree $sdc "read_spef [stage_path 6_final.$view spef]"
report_corners 7_view_$view
write_timing_model -library_name xtc_partition_$view [file join $folder xtc_partition.$view.lib]

# latency of each port register
# The view gives one latency for the whole tree, but the port registers
# spread by some 0.07 ns about it. The clock alignment on the top takes
# each of them at its own latency from this list.
set handle [open [file join $folder xtc_partition.$view.latency] w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip [expr {$name eq $partition_clock_pin || [string match ring_* $name]}]
  foreach pattern $partition_test_pins {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set clock_pins {}
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
  }
  foreach clock_pin [lsort -unique $clock_pins] {
    puts $handle [format "%s\t%s\t%.4f" $name [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
  }
}
close $handle
