source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_dir $::env(LAYOUT_DIR)
set part_dir $::env(PART_DIR)
set stage [env_or STAGE 6_final]
set corner [env_or CORNER slow]
set library [env_or LIBRARY platform]
set out_dir $::env(OUT_DIR)
set constraints_dir [env_or CONSTRAINTS_DIR [file join [file dirname [info script]] .. constraints]]
file mkdir $out_dir
sta::set_thread_count [env_or THREADS 4]

# layout and libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_root/sg13g2_sram/lef/$master.lef
}
read_lef $part_dir/final/xtc_partition.lef
if {$library eq "kit"} {
  read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
}
foreach master $sram_masters {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
}
read_liberty $part_dir/final/xtc_partition.$corner.lib
read_def $layout_dir/$stage.def

# parasitics
# A stage before the route has no extraction, so its wires are estimated
# from the placement, as the flow's own reports of that stage are.
set spef $layout_dir/$stage.$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.$corner.spef)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints, functional mode
set ::clock_tree_built 1
set ::hold_test_inputs 1
read_sdc [file join $constraints_dir sorrento_xtc.func.sdc]
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc latency {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# walk the tree from the port
# Buffers and inverters count as levels. A clock gate is a sink of the
# tree, and the registers behind it are listed as gated, with the gate
# counted as one more level.
proc sink_kind {pin cell gated} {
  global sram_masters spare_prefix
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[get_property $cell is_hierarchical] == 0 && $master eq "xtc_partition"} {
    return partition
  }
  if {$master in $sram_masters} {
    return sram
  }
  if {[regexp {lgcp} $master]} {
    return gate
  }
  if {[regexp {antenna} $master]} {
    return diode
  }
  if {[get_property $pin is_register_clock]} {
    if {[string match $spare_prefix* $name]} {
      return spare
    }
    return [expr {$gated ? "gated" : "register"}]
  }
  return other
}

proc walk {clock} {
  set sinks {}
  set net_name [[[[ord::get_db_block] findBTerm $clock] getNet] getName]
  set front [list [list [get_nets $net_name] 0 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level gated
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
          set out [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [list [get_nets -of_objects $out] [expr {$level + 1}] $gated]
          continue
        }
        set kind [sink_kind $pin $cell $gated]
        lappend sinks [list $pin $kind $level]
        if {$kind eq "gate"} {
          set out [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [list [get_nets -of_objects $out] [expr {$level + 1}] 1]
        }
      }
    }
    set front $next
  }
  return $sinks
}

set kinds {register gated gate partition sram spare diode other}
set report [open [file join $out_dir clock_tree_$corner.txt] w]
set table [open [file join $out_dir clock_sinks_$corner.tsv] w]
puts $table "clock\tkind\tpin\tlevel\tx_um\ty_um\tdistance_um\tearly_ns\tlate_ns\tnearest_other_um"
puts $report "clock tree of [file tail $layout_dir] ($stage), $corner corner, $library cell library, parasitics $parasitics"

foreach clock {clk ring_clk} {
  lassign [port_location $clock] root_x root_y
  set sinks [walk $clock]
  set records {}
  foreach sink $sinks {
    lassign $sink pin kind level
    lassign [pin_location $pin] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    lappend records [list [get_full_name $pin] $kind $level $x $y $distance [latency $pin min] [latency $pin max]]
  }

  # distance from each spare flop to the nearest sink of another kind
  set others {}
  foreach record $records {
    if {[lindex $record 1] ni {spare diode}} {
      lappend others [lrange $record 3 4]
    }
  }
  set full {}
  foreach record $records {
    set nearest ""
    if {[lindex $record 1] eq "spare"} {
      lassign [lrange $record 3 4] x y
      foreach other $others {
        lassign $other other_x other_y
        set gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
    }
    lappend full [concat $record [list $nearest]]
  }
  foreach record $full {
    lassign $record name kind level x y distance early late nearest
    puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s" $clock $kind $name $level $x $y $distance \
      [expr {$early eq "" ? "-" : [format %.4f $early]}] [expr {$late eq "" ? "-" : [format %.4f $late]}] \
      [expr {$nearest eq "" ? "-" : [format %.1f $nearest]}]]
  }

  # sinks by kind
  puts $report ""
  puts $report [format "clock %s, root at (%.1f, %.1f) um, %d sinks" $clock $root_x $root_y [llength $full]]
  puts $report [format "  %-10s %6s %6s %6s %8s %8s %8s %9s" kind sinks lvl_min lvl_max late_min late_mean late_max far_um]
  foreach kind $kinds {
    set members [lsearch -all -inline -index 1 $full $kind]
    if {[llength $members] == 0} {
      continue
    }
    set levels [lmap record $members {lindex $record 2}]
    set lates [lmap record $members {expr {[lindex $record 7] eq "" ? [continue] : [lindex $record 7]}}]
    set far [tcl::mathfunc::max {*}[lmap record $members {lindex $record 5}]]
    if {[llength $lates] == 0} {
      set lates {0}
    }
    puts $report [format "  %-10s %6d %6d %6d %8.3f %8.3f %8.3f %9.1f" $kind [llength $members] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::min {*}$lates] \
      [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] [tcl::mathfunc::max {*}$lates] $far]
  }

  # levels
  puts $report "  levels from the port (buffers and inverters, a gate counts as one): sinks at each"
  foreach kind $kinds {
    set members [lsearch -all -inline -index 1 $full $kind]
    if {[llength $members] == 0} {
      continue
    }
    array unset histogram
    foreach record $members {
      incr histogram([lindex $record 2])
    }
    set cells {}
    foreach level [lsort -integer [array names histogram]] {
      lappend cells "$level:$histogram($level)"
    }
    puts $report [format "    %-10s %s" $kind [join $cells " "]]
  }

  # farthest sinks
  puts $report "  farthest sinks from the root (Manhattan)"
  foreach record [lrange [lsort -real -decreasing -index 5 $full] 0 9] {
    lassign $record name kind level x y distance early late nearest
    puts $report [format "    %-9s %7.1f um at (%7.1f, %7.1f) level %2d late %s  %s" $kind $distance $x $y $level \
      [expr {$late eq "" ? "-" : [format %.3f $late]}] $name]
  }

  # partition pins and spare flops one by one
  puts $report "  partition pins and spare flops (late and early insertion, ns)"
  foreach record $full {
    lassign $record name kind level x y distance early late nearest
    if {$kind ni {partition spare}} {
      continue
    }
    puts $report [format "    %-9s %-28s level %2d late %s early %s distance %7.1f nearest other sink %s" \
      $kind $name $level [expr {$late eq "" ? "-" : [format %.3f $late]}] \
      [expr {$early eq "" ? "-" : [format %.3f $early]}] $distance \
      [expr {$nearest eq "" ? "-" : [format "%.1f um" $nearest]}]]
  }
}
close $table
close $report

set handle [open [file join $out_dir clock_tree_$corner.txt]]
puts [read $handle]
close $handle
