source [file join [file dirname [info script]] .. flow common.tcl]

# the routed partition at one grade, mode and corner, timed by its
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

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# flag registers, stage by stage
set pair_flags [get_cells -quiet {g_replica[*].u_replica.clipped$_DFF_PP0_}]
set channel_flags [get_cells -quiet {u_cancel_*.neighbour_delay1$_DFF_PP0_}]
set delayed_flags [get_cells -quiet {u_cancel_*.neighbour_delay2$_DFF_PP0_}]
set bin_flags [get_cells -quiet {u_cancel_*.clipped$_DFF_PP0_}]
set y8_loads [get_cells -quiet {g_stats[*].u_stats.y8_delay3[*]$_DFF_PP0_}]
set counts [list [llength $pair_flags] 4 [llength $channel_flags] 2 [llength $delayed_flags] 2 \
  [llength $bin_flags] 2 [llength $y8_loads] 32]
foreach {found expected} $counts {
  if {$found != $expected} {
    puts "CLIP PATHS FAIL: found $found of $expected flag registers or y8 loads ($counts)"
    exit 1
  }
}

set classes [list \
  "detect to pair flag" [list -to [get_pins -of_objects $pair_flags -filter "name == D"]] \
  "pair flags to channel flag" [list -from $pair_flags -to [get_pins -of_objects $channel_flags -filter "name == D"]] \
  "channel flag delay" [list -from $channel_flags -to [get_pins -of_objects $delayed_flags -filter "name == D"]] \
  "own detect to bin flag" [list -through [get_pins -of_objects $bin_flags -filter "name == D"] -from \
    [get_cells -quiet {u_cancel_*.own_delay2[*]$_DFF_PP0_}]] \
  "delayed flag to bin flag" [list -from $delayed_flags -to [get_pins -of_objects $bin_flags -filter "name == D"]] \
  "bin flag to y8 load" [list -from $bin_flags -to [get_pins -of_objects $y8_loads -filter "name == D"]] \
  "scan into flags" [list -to [get_pins -of_objects [concat $pair_flags $channel_flags $delayed_flags $bin_flags] \
    -filter "name == SCD"]]]

set out [open $::env(OUT) w]
set failed 0
foreach {class arguments} $classes {
  set needed [expr {$class eq "scan into flags" ? "shift" : "func"}]
  set setup [worst max {*}$arguments]
  set hold [worst min {*}$arguments]
  if {$setup eq "" || $hold eq ""} {
    puts $out [format "%s %s %s %-28s none" $grade $mode $corner $class]
    if {$needed eq $mode} {
      puts "CLIP PATHS FAIL: no $mode path for $class"
      set failed 1
    }
    continue
  }
  puts $out [format "%s %s %s %-28s setup %7.3f hold %7.3f from %s to %s" $grade $mode $corner $class \
    [lindex $setup 0] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
  if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
    set failed 1
  }
}
close $out
exit $failed
