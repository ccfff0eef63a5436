source [file join [file dirname [info script]] settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_fail {message} {
  puts stderr "FLOW FAIL: $message"
  exit 1
}

# The sign-off times the cells with the platform's Liberty, whose revision
# differs from the kit's by up to 0.28 ns on some paths, and every step of
# the flow reads the same files. The platform has no view of every SRAM, and
# the kit's stands in for those, as in the sign-off.
proc liberty_files {corner} {
  global kit_root platform_dir sram_masters corner_suffix sram_corner_suffix
  set files [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
  foreach master $sram_masters {
    set view $platform_dir/lib/${master}_$sram_corner_suffix($corner).lib
    if {![file exists $view]} {
      set view $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
    }
    lappend files $view
  }
  return $files
}

proc read_kit {corner {blocks {}}} {
  global tech_lef cell_lef kit_root sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_root/sg13g2_sram/lef/$master.lef
  }
  foreach {lef lib} $blocks {
    read_lef $lef
  }
  if {$corner eq ""} {
    return
  }
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  foreach {lef lib} $blocks {
    read_liberty $lib
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Repair reads the constraints as the sign-off's func mode does, with
# scan_en and test_mode held low, and the shift stage as its shift mode.
# Timing views leave both free, since the top times either mode through
# the same view.
set flow_mode [env_or MODE func]

# The layout closes at the fast grade's core clock (150 MHz), and the same
# databases are signed off at both grades. GRADE=standard times a stage at
# 133.33 MHz instead.
set flow_grade [env_or GRADE fast]

# Objects that a constraint names but the design lacks are only warnings in
# the timer, so the output of read_sdc is captured and any such warning ends
# the run.
proc read_constraints {sdc} {
  global ocv_derate setup_uncertainty_share hold_uncertainty
  if {$::flow_mode eq "func"} {
    set ::hold_test_inputs 1
  }
  set ::grade $::flow_grade
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING.* not found} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    flow_fail "constraints name objects that the design lacks:\n[join $unmatched \n]"
  }
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {$setup_uncertainty_share * $period}] $clock
    set_clock_uncertainty -hold $hold_uncertainty $clock
  }
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
}

proc stage_path {name ext} {
  return [file join $::env(OUT_DIR) $name.$ext]
}

proc save_stage {name} {
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
}

proc report_file {name} {
  set folder [file join $::env(OUT_DIR) reports]
  file mkdir $folder
  return [file join $folder $name]
}

proc report_timing_summary {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set summary [format "%s setup_ws %.3f hold_ws %.3f tns %.3f" $stage $setup $hold [total_negative_slack -max]]
  puts $summary
  set handle [open [report_file ${stage}_slack.txt] w]
  puts $handle $summary
  close $handle
  report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> [report_file ${stage}_slack.txt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file ${stage}_hold.rpt]
  report_checks -path_delay max -group_path_count 1 -digits 3
}

# area of the die polygon, which is an L at the top
proc outline_area {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set twice 0.0
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x2 y2
    set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
  }
  return [expr {abs($twice) / 2.0 / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc report_area {stage} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  set die_area [outline_area]
  set summary [format "%s cells_um2 %.0f macros_um2 %.0f outline_um2 %.0f utilization %.4f" \
    $stage $cells $macros $die_area [expr {($cells + $macros) / $die_area}]]
  puts $summary
  set handle [open [report_file ${stage}_area.txt] w]
  puts $handle $summary
  close $handle
}
