source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set part_dir $::env(PART_DIR)
set corner [env_or CORNER slow]
set out_dir $::env(OUT_DIR)
set endpoints [env_or ENDPOINTS ""]
set startpoint [env_or STARTPOINT ""]
set label [env_or LABEL [file tail [file dirname $part_dir]]]
set constraints_dir [env_or CONSTRAINTS_DIR [file join [file dirname [info script]] .. constraints]]
file mkdir $out_dir
sta::set_thread_count [env_or THREADS 4]

# routed partition, sign-off libraries, functional mode
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_root/sg13g2_sram/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
foreach master $sram_masters {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
}
read_def $part_dir/6_final.def
set spef $part_dir/6_final.$corner.spef
read_spef $spef
set ::clock_tree_built 1
set ::hold_test_inputs 1
read_sdc [file join $constraints_dir xtc_partition.func.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend spares [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

proc nearest_spare {x y} {
  set best ""
  set best_name none
  foreach spare $::spares {
    lassign $spare name spare_x spare_y
    set gap [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set best_name $name
    }
  }
  return [list $best_name $best]
}

set report [open [file join $out_dir partition_$corner.txt] w]
puts $report "$label partition, func mode, $corner corner, [llength $spares] spare cells"
puts $report [format "worst setup slack %.3f ns" [worst_slack -max]]

# clock insertion over the partition's own registers
foreach clock {clk ring_clk} {
  set lates {}
  set earlies {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      lappend lates $late
      lappend earlies $early
    }
  }
  puts $report [format "%s insertion over %d registers: early min %.3f, late mean %.3f, late max %.3f ns" $clock \
    [llength $lates] [tcl::mathfunc::min {*}$earlies] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
    [tcl::mathfunc::max {*}$lates]]
}

# stages of the worst paths
# Each path is taken apart before any pin is asked for its arrival, since
# that can free the path objects of the search. A cell's delay runs from
# its input pin to its output, and a wire's from a driver to the next
# input pin. Each cell is listed with its place and the nearest spare.
proc take_path {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [list [get_property $path_end slack] [get_property $path_end startpoint] [get_property $path_end endpoint] $points]
}

proc path_summary {path} {
  global report
  lassign $path slack start end points
  set previous ""
  set wire_total 0.0
  set cell_total 0.0
  foreach point $points {
    lassign $point pin arrival
    set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port]} {
      puts $report [format "    %-44s %7.3f %7.3f  port" [get_full_name $pin] $step $arrival]
      continue
    }
    set cell [get_cells -of_objects $pin]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set x [expr {double($x) / $::dbu}]
    set y [expr {double($y) / $::dbu}]
    set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "wire"}]
    if {$kind eq "cell"} {
      set cell_total [expr {$cell_total + $step}]
    } else {
      set wire_total [expr {$wire_total + $step}]
    }
    lassign [nearest_spare $x $y] spare gap
    puts $report [format "    %-44s %7.3f %7.3f  %-4s %-22s (%7.1f, %7.1f)  spare %s %s" \
      [get_full_name $pin] $step $arrival $kind [get_property $cell ref_name] $x $y $spare \
      [expr {$gap eq "" ? "-" : [format "%.1f um" $gap]}]]
  }
  set launch [lindex $points 0 1]
  set data [expr {[lindex $points end 1] - $launch}]
  set capture [lindex [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] 0]
  set capture_time [expr {$capture eq "" ? "-" : [format %.3f [get_property $capture arrival_min_rise]]}]
  puts $report [format "    cells %.3f ns, wires %.3f ns" $cell_total $wire_total]
  puts $report [format "  slack %.3f  %s -> %s  launch %.3f, capture %s (early), data %.3f ns over %d points" \
    $slack [get_full_name $start] [get_full_name $end] $launch $capture_time $data [llength $points]]
}

set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 3 -path_group clk] {
  lappend paths [take_path $path_end]
}
puts $report "\nworst setup paths, clk"
foreach path $paths {
  puts $report ""
  path_summary $path
}

# worst path into named endpoints, to compare with the other release
foreach end $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  if {[llength $pin] == 0} {
    puts $report "\n$end: not in this netlist"
    continue
  }
  set from {}
  set title "worst setup path into $end"
  if {$startpoint ne ""} {
    set from [list -from [get_pins [string map {[ \\[ ] \\]} $startpoint]]]
    set title "worst setup path from $startpoint into $end"
  }
  set path [take_path [lindex [find_timing_paths -path_delay max {*}$from -to $pin -group_path_count 1] 0]]
  puts $report "\n$title"
  path_summary $path
}

report_checks -path_delay max -group_path_count 3 -path_group clk -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > [file join $out_dir setup_$corner.rpt]
close $report

set handle [open [file join $out_dir partition_$corner.txt]]
puts [read $handle]
close $handle
