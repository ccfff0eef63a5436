source [file join [file dirname [info script]] .. flow common.tcl]

# the changed partition at one grade, mode and corner, timed by its
# stand-alone constraints
set corner $::env(CORNER)
set mode $::env(MODE)
set grade $::env(GRADE)
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design xtc_partition
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# the change's flops and gates, from the stage's record
set flags {}
set handle [open $::env(CELLS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name master use
  if {$master eq "sg13g2_sdfrbpq_1"} {
    lappend flags $name
  }
}
close $handle
if {[llength $flags] != 2} {
  puts "ECO PATHS FAIL: [llength $flags] flag registers in $::env(CELLS)"
  exit 1
}

# class, paths, and whether the mode must time them
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(OUT) w]
set failed 0
foreach flag $flags {
  set successor [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flag/Q]] -filter "direction == input"]
  set scan_next [lsearch -all -inline -glob [lmap pin $successor {get_full_name $pin}] */SCD]
  set classes [list \
    "$flag data" [list -to [get_pins $flag/D]] func \
    "$flag scan_in" [list -to [get_pins $flag/SCD]] shift \
    "$flag gates" [list -from [get_cells $flag] -through [get_pins eco2_y8_*/A]] func \
    "$flag scan_out" [list -from [get_cells $flag] -to [get_pins $scan_next]] shift]
  foreach {class arguments needed} $classes {
    set setup [worst max {*}$arguments]
    set hold [worst min {*}$arguments]
    if {$setup eq "" || $hold eq ""} {
      puts $out [format "%s %s %s %-40s none" $grade $mode $corner $class]
      if {$needed eq $mode} {
        puts "ECO PATHS FAIL: no $mode path for $class"
        set failed 1
      }
      continue
    }
    puts $out [format "%s %s %s %-40s setup %7.3f hold %7.3f from %s to %s" $grade $mode $corner $class \
      [lindex $setup 0] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
    if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
      set failed 1
    }
  }
}

# the y8 registers' own data through the new gates
set setup [worst max -through [get_pins eco2_y8_*/B_N]]
set hold [worst min -through [get_pins eco2_y8_*/B_N]]
if {$setup eq "" || $hold eq ""} {
  puts $out [format "%s %s %s %-40s none" $grade $mode $corner "y8 data"]
  if {$mode eq "func"} {
    puts "ECO PATHS FAIL: no func path through the y8 gates"
    set failed 1
  }
} else {
  puts $out [format "%s %s %s %-40s setup %7.3f hold %7.3f from %s to %s" $grade $mode $corner "y8 data" \
    [lindex $setup 0] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
  if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
    set failed 1
  }
}
close $out
exit $failed
