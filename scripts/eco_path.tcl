source [file join [file dirname [info script]] .. flow common.tcl]

# the changed top at one corner, timed by the hand-off constraints of func
set corner $::env(CORNER)
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design sorrento_xtc
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# paths through the spare's output, from each of its two inputs
set pin [get_pins -quiet $::env(THROUGH)]
if {[llength $pin] != 1} {
  puts "ECO PATH FAIL: no pin $::env(THROUGH)"
  exit 1
}
set handle [open $::env(OUT) w]
puts $handle "# paths through $::env(THROUGH) at the $corner corner, func mode, written by scripts/eco_path.tcl"
foreach delay {max min} {
  foreach start [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set paths [find_timing_paths -through $start -through $pin -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "ECO PATH FAIL: no $delay path through [get_full_name $start]"
      exit 1
    }
    set path [lindex $paths 0]
    puts $handle [format "%s %s from %s through %s to %s slack %.3f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_full_name [get_property $path startpoint]] [get_full_name $start] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $handle
foreach delay {max min} {
  report_checks -through $pin -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    >> $::env(OUT)
}
