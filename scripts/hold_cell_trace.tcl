source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_dir $::env(TOP_DIR)
set part_dir $::env(PART_DIR)
set corner [env_or CORNER slow]
set view [env_or VIEW signoff]
set out_dir $::env(OUT_DIR)
set window [env_or WINDOW 0.5]
set hold_margin [env_or HOLD_MARGIN 0.08]
set cells_file [env_or CELLS_FILE ""]
set endpoints_file [env_or ENDPOINTS_FILE ""]
set constraints_dir [env_or CONSTRAINTS_DIR [file join [file dirname [info script]] .. constraints]]
set label [env_or LABEL [file tail [file dirname $top_dir]]]
file mkdir $out_dir
sta::set_thread_count [env_or THREADS 4]

# libraries of the view
# The sign-off times with the platform's cell library and holds scan_en and
# test_mode at 0. The flow repaired with the kit's library and left both
# free, so that view is rebuilt here on the routed parasitics.
if {$view eq "flow"} {
  read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
  set ::hold_test_inputs 1
}
foreach master $sram_masters {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
}
read_liberty $part_dir/final/xtc_partition.$corner.lib
read_verilog $top_dir/6_final.v
link_design sorrento_xtc
set spef $top_dir/6_final.$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join $constraints_dir sorrento_xtc.func.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

proc is_hold_cell {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match sg13g2_dlygate* $master] || [string match hold* [get_full_name $cell]]}]
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

# delay of a cell on one path, from its input to its output
proc cell_delay {path_end cell} {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""
        && [get_full_name [get_cells -of_objects $pin]] eq $cell} {
      return [expr {[get_property $point arrival] - $previous}]
    }
    set previous [get_property $point arrival]
  }
  return ""
}

proc capture_clock_pin {path_end} {
  set end [get_property $path_end endpoint]
  return [lindex [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] 0]
}

proc launch_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

set summary [open [file join $out_dir summary.txt] w]
puts $summary "$label, func mode, $corner corner, $view view (hold margin $hold_margin ns)"

# setup paths near the worst, and the hold cells on them
if {$cells_file eq "" && $endpoints_file eq ""} {
  set worst [worst_slack -max]
  puts $summary [format "worst setup slack %.3f ns, paths within %.2f ns" $worst $window]
  set found {}
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 \
    -unique_paths_to_endpoint -slack_max [expr {$worst + $window}] -sort_by_slack]
  foreach path_end $ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[is_hold_cell $cell]} {
        set name [get_full_name $cell]
        lappend cells [format "%s(%s %s)" $name [get_property $cell ref_name] [number [cell_delay $path_end $name]]]
        if {$name ni $found} {
          lappend found $name
        }
      }
    }
    puts $summary [format "  %s  %s -> %s  %s" [number [get_property $path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [expr {[llength $cells] ? [join $cells " "] : "no hold cell"}]]
  }
  set handle [open [file join $out_dir cells.txt] w]
  puts $handle [join $found "\n"]
  close $handle
  puts $summary "[llength $found] hold cells on these paths"
}

# hold paths through each cell
# A path is served by the cell when its hold slack less the cell's own
# delay on it falls below the flow's hold margin.
if {$cells_file ne ""} {
  set handle [open $cells_file]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  set table [open [file join $out_dir hold_paths.tsv] w]
  puts $table "cell\tstartpoint\tendpoint\tslack_ns\tcell_delay_ns\twithout_ns\tserved\tlaunch_ns\tcapture_ns"
  set served_endpoints {}
  puts $summary [format "  %-10s %5s %6s %6s  %s" cell paths served least "least slack without the cell, served paths"]
  foreach name $cells {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} {
      puts $summary [format "  %-10s not in this netlist" $name]
      continue
    }
    set out [get_pins -of_objects $cell -filter "direction == output"]
    # Pin arrivals are read only after every path is taken apart, because
    # asking for one can free the path objects of the search.
    set rows {}
    foreach path_end [find_timing_paths -path_delay min -through $out -group_path_count 100000 -endpoint_path_count 1] {
      set delay [cell_delay $path_end $name]
      if {$delay eq ""} {
        continue
      }
      lappend rows [list [get_property $path_end slack] $delay [get_full_name [get_property $path_end startpoint]] \
        [get_property $path_end endpoint] [launch_arrival $path_end]]
    }
    set served {}
    set least ""
    foreach row $rows {
      lassign $row slack delay start end_pin launch
      set end [get_full_name $end_pin]
      set without [expr {$slack - $delay}]
      set is_served [expr {$without < $hold_margin}]
      set capture [lindex [get_pins -quiet -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock"] 0]
      set capture_time [expr {$capture eq "" ? "" : [get_property $capture arrival_max_rise]}]
      puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%d\t%s\t%s" $name $start $end $slack $delay $without $is_served \
        [number $launch] [number $capture_time]]
      if {$least eq "" || $without < $least} {
        set least $without
      }
      if {$is_served} {
        lappend served "$start->$end ([format %.3f $without])"
        if {$end ni $served_endpoints} {
          lappend served_endpoints $end
        }
      }
    }
    puts $summary [format "  %-10s %5d %6d %6s  %s" $name [llength $rows] [llength $served] [number $least] [join $served " "]]
  }
  close $table
  set handle [open [file join $out_dir served_endpoints.txt] w]
  puts $handle [join $served_endpoints "\n"]
  close $handle
}

# worst hold path into each listed endpoint, with its clock arrivals
if {$endpoints_file ne ""} {
  set handle [open $endpoints_file]
  set endpoints [split [string trim [read $handle]] "\n"]
  close $handle
  puts $summary [format "  %-40s %7s %7s %7s  %s" endpoint slack launch capture "worst hold path's startpoint and hold cells"]
  foreach end $endpoints {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {[llength $pin] == 0} {
      puts $summary [format "  %-40s not in this netlist" $end]
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts $summary [format "  %-40s no hold path" $end]
      continue
    }
    set padding 0.0
    set cells {}
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      if {[is_hold_cell $cell]} {
        set delay [cell_delay $path_end [get_full_name $cell]]
        set padding [expr {$padding + $delay}]
        lappend cells [get_full_name $cell]
      }
    }
    set slack [get_property $path_end slack]
    set launch [launch_arrival $path_end]
    set start [get_full_name [get_property $path_end startpoint]]
    set capture [capture_clock_pin $path_end]
    puts $summary [format "  %-40s %7s %7s %7s  %s, hold cells %s ns (%s)" $end [number $slack] \
      [number $launch] [number [get_property $capture arrival_max_rise]] $start [format %.3f $padding] [join $cells " "]]
  }
}

close $summary
set handle [open [file join $out_dir summary.txt]]
puts [read $handle]
close $handle
