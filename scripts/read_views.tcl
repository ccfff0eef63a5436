source [file join [file dirname [info script]] .. flow settings.tcl]

set step $::env(STEP)
set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set corners {slow typ fast}
set started [clock milliseconds]
set section [open $::env(OUT) w]
set checked {}
set faults {}

proc view {suffix} {
  return "$::level.$suffix"
}

# Liberty views and constraints stand in a folder of their grade.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
proc graded {suffix} {
  if {$::grade eq ""} {
    return [view $suffix]
  }
  return "$::grade/[view $suffix]"
}

proc note {text} {
  puts $::section $text
  flush $::section
  puts $text
}

# the first 20 faults of a view, the rest counted
proc fault {name text} {
  if {$name ni $::checked} {
    lappend ::checked $name
  }
  if {[dict exists $::faults $name] && $text in [dict get $::faults $name]} {
    return
  }
  dict lappend ::faults $name $text
  set count [llength [dict get $::faults $name]]
  if {$count <= 20} {
    note "  fault in $name: $text"
  } elseif {$count == 21} {
    note "  fault in $name: more faults, counted below"
  }
}

proc checking {args} {
  foreach name $args {
    if {$name ni $::checked} {
      lappend ::checked $name
    }
  }
}

proc finish {} {
  foreach name $::checked {
    if {[dict exists $::faults $name]} {
      note "FAIL $name: [llength [dict get $::faults $name]] faults"
    } else {
      note "PASS $name"
    }
  }
  note [format "took %.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
  close $::section
  exit 0
}

# missing inputs fail every view of the step
proc require {files names} {
  set missing {}
  foreach file $files {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] == 0} {
    return
  }
  foreach name $names {
    fault $name "not read, missing [join $missing {, }]"
  }
  finish
}

# The timer reports objects that a file names but the design lacks only as
# warnings, so the output of each read is captured and every warning or
# error in it counts as a fault. Messages named in passed are only noted.
proc captured {script {passed {}}} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set problems {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*\[?(WARNING|Warning|ERROR|Error)} $line]} {
      continue
    }
    if {[regexp {[A-Z]+-\d+} $line id] && $id in $passed} {
      note "  note: [string trim $line]"
      continue
    }
    lappend problems [string trim $line]
  }
  if {$code && [string trim $message] ni $problems} {
    lappend problems [string trim $message]
  }
  return $problems
}

proc read_kit_libraries {corner {memories 1}} {
  global kit_root corner_suffix sram_corner_suffix sram_masters
  read_liberty -corner $corner $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
  if {!$memories} {
    return
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
  }
}

proc library_names {} {
  return [lmap library [get_libs *] {get_name $library}]
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "none"
  }
  return [format %.3f $value]
}

# the hand-off netlist on the kit and, at the top, the partition's models
proc link_netlist {corners} {
  global level view_dir
  set netlist [view v]
  if {$level eq "sorrento_xtc"} {
    foreach corner $corners {
      set model [file join $::env(PARTITION_VIEW_DIR) xtc_partition.$corner.lib]
      foreach problem [captured [list read_liberty -corner $corner $model]] {
        fault $netlist "partition model: $problem"
      }
    }
  }
  foreach problem [captured [list read_verilog [file join $view_dir $netlist]]] {
    fault $netlist $problem
  }
  foreach problem [captured [list link_design $level]] {
    fault $netlist $problem
  }
  set cells [get_cells *]
  set unlinked 0
  foreach cell $cells {
    if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
      incr unlinked
      fault $netlist "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    }
  }
  note "  $netlist: [llength $cells] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports, $unlinked unlinked"
  return $cells
}

# pins of a view against the netlist's ports, by name and direction
proc compare_pins {name pins ports} {
  dict for {pin direction} $pins {
    if {![dict exists $ports $pin]} {
      fault $name "pin $pin is no port of the netlist"
    } elseif {[dict get $ports $pin] ne $direction} {
      fault $name "pin $pin is $direction, the netlist's port [dict get $ports $pin]"
    }
  }
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      fault $name "no pin for the netlist's port $port"
    }
  }
}

# abstract and timing models
# The LEF and every Liberty file are held against the netlist's ports, so
# that a pin which one view gets wrong fails that view alone. The reader's
# own warnings on pins that the LEF and a Liberty file do not share are
# only noted, because they come with whichever of the two is read second.
set pin_checks {ORD-2001 ORD-2002}
proc step_block {} {
  global level view_dir corners tech_lef cell_lef
  set lef [view lef]
  set libs [lmap corner $corners {graded $corner.lib}]
  set sdc [graded func.slow.sdc]
  set wrapper $::env(WRAPPER)
  checking $lef {*}$libs
  require [concat [lmap name [list $lef {*}$libs $sdc] {file join $view_dir $name}] [list $wrapper]] [list $lef {*}$libs]

  note "abstract and timing models"
  read_lef $tech_lef
  read_lef $cell_lef
  foreach problem [captured [list read_lef [file join $view_dir $lef]] $::pin_checks] {
    fault $lef $problem
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fault $lef "no macro $level"
    finish
  }
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_pins [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [string tolower [$mterm getSigType]]"
      continue
    }
    dict set lef_pins [$mterm getName] [string map {inout bidirect} [string tolower [$mterm getIoType]]]
  }
  note [format "  %s: macro %s, class %s, size %.3f by %.3f um, %d signal pins, supplies %s" $lef $level \
    [$master getType] [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
    [dict size $lef_pins] [join $supplies {, }]]
  if {![$master isBlock]} {
    fault $lef "$level is no block"
  }

  define_corners {*}$corners
  foreach corner $corners {
    set lib [graded $corner.lib]
    read_kit_libraries $corner 0
    set before [library_names]
    foreach problem [captured [list read_liberty -corner $corner [file join $view_dir $lib]] $::pin_checks] {
      fault $lib $problem
    }
    set added {}
    foreach name [library_names] {
      if {$name ni $before} {
        lappend added $name
      }
    }
    set cell [get_lib_cells -quiet [lindex $added 0]/$level]
    if {[llength $added] != 1 || [llength $cell] != 1} {
      fault $lib "no cell $level in a library of its own"
      continue
    }
    set library($corner) [lindex $added 0]
    set lib_pins($corner) [dict create]
    foreach port [get_lib_pins -quiet $library($corner)/$level/*] {
      if {![$port is_bus]} {
        dict set lib_pins($corner) [get_name $port] [get_property $port direction]
      }
    }
    set arc_sets($corner) [[lindex $cell 0] timing_arc_sets]
  }

  # the wrapper
  set problems [concat [captured [list read_verilog $wrapper]] [captured [list link_design ${level}_wrapper] $::pin_checks]]
  foreach problem $problems {
    fault $lef "wrapper: $problem"
  }
  set instances [get_cells -quiet *]
  if {[llength $instances] != 1 || [get_property [lindex $instances 0] ref_name] ne $level} {
    fault $lef "the wrapper does not hold exactly one $level"
    finish
  }
  set instance [lindex $instances 0]
  set db_instance [[ord::get_db_block] findInst [get_full_name $instance]]
  if {$db_instance eq "NULL" || [[$db_instance getMaster] getName] ne $level} {
    fault $lef "[get_full_name $instance] is not placed on the LEF macro"
  }
  if {[llength [get_lib_cells -quiet -of_objects $instance]] == 0} {
    fault [lindex $libs 0] "[get_full_name $instance] has no Liberty cell"
  }
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  note "  wrapper ${level}_wrapper: [get_full_name $instance] on the LEF macro and the Liberty cell,\
    [dict size $ports] port bits from [view v]"

  # pins and arcs
  compare_pins $lef $lef_pins $ports
  foreach corner $corners {
    set lib [graded $corner.lib]
    if {![info exists library($corner)]} {
      continue
    }
    compare_pins $lib $lib_pins($corner) $ports
    set timed [dict create]
    foreach arc_set $arc_sets($corner) {
      foreach port [list [$arc_set from] [$arc_set to]] {
        if {$port ne "NULL"} {
          dict set timed [get_name $port] 1
        }
      }
    }
    set untimed 0
    foreach pin [dict keys $lef_pins] {
      if {[dict exists $lib_pins($corner) $pin] && ![dict exists $timed $pin]} {
        incr untimed
        fault $lib "pin $pin has no timing arc"
      }
    }
    note [format "  %s: library %s, %d pins, %d arc sets, %d LEF pins without an arc" $lib $library($corner) \
      [dict size $lib_pins($corner)] [llength $arc_sets($corner)] $untimed]
  }

  # With ideal clocks the timer takes the block's own clock tree out of its
  # arcs, so the clocks are propagated from the wrapper's ports, as the
  # chip's tree would deliver them.
  foreach problem [captured [list read_sdc [file join $view_dir $sdc]]] {
    fault $sdc "at the wrapper: $problem"
  }
  set_propagated_clock [all_clocks]
  note "  constraints $sdc at the wrapper's ports, clocks propagated from them"

  foreach corner $corners {
    set lib [graded $corner.lib]
    set line [format "  %-4s" $corner]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        fault $lib "no $kind path at the $corner corner"
        append line "  $kind none"
        continue
      }
      set worst [lindex $ends 0]
      append line [format "  %s %s ns (%s to %s)" $kind [slack_text [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    note $line
    report_checks -path_delay min_max -scenes $corner -digits 3
  }
  finish
}

# netlist and parasitics
proc step_parasitics {} {
  global level view_dir corners
  set netlist [view v]
  set spefs [lmap corner $corners {view $corner.spef}]
  checking $netlist {*}$spefs
  set files [lmap name [list $netlist {*}$spefs] {file join $view_dir $name}]
  if {$level eq "sorrento_xtc"} {
    lappend files {*}[lmap corner $corners {file join $::env(PARTITION_VIEW_DIR) xtc_partition.$corner.lib}]
  }
  require $files [list $netlist {*}$spefs]

  note "netlist and parasitics"
  define_corners {*}$corners
  foreach corner $corners {
    read_kit_libraries $corner
  }
  link_netlist $corners

  # nets with a driver
  set driven 0
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {output bidirect tristate}} {
        incr driven
        break
      }
    }
  }
  set driven_by_ports 0
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input bidirect}} {
      incr driven_by_ports
    }
  }

  # A driver without any load, or without a net, has no wire, so the
  # extraction writes no net for it. Such drivers are listed and pass, and
  # any other unannotated or partly annotated driver fails.
  set alone {}
  foreach corner $corners {
    set spef [view $corner.spef]
    foreach problem [captured [list read_spef -name $corner -corner $corner [file join $view_dir $spef]]] {
      fault $spef $problem
    }
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set text [sta::redirect_string_end]
    # Each driver stands on a line of its own, and a partly annotated one is
    # followed by its unannotated loads, indented further.
    set counts {}
    set listed(unannotated) {}
    set listed(partial) {}
    set list ""
    foreach line [split $text "\n"] {
      if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        dict set counts unannotated $count
        set list unannotated
      } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        dict set counts partial $count
        set list partial
      } elseif {$list ne "" && [regexp {^ (\S.*)$} $line -> name]} {
        lappend listed($list) [string trim $name]
      }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts partial]
        || [dict get $counts unannotated] != [llength $listed(unannotated)]
        || [dict get $counts partial] != [llength $listed(partial)]} {
      fault $spef "annotation report not understood: [string range $text 0 200]"
      continue
    }
    set unloaded 0
    foreach name $listed(unannotated) {
      if {[llength [get_pins -quiet $name]] == 1} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
      } else {
        fault $spef "$name has no parasitics and is no pin or port of the netlist"
        continue
      }
      if {[llength $net] > 1} {
        fault $spef "$name has no parasitics and lies on [llength $net] nets"
        continue
      }
      set others -1
      if {[llength $net] == 1} {
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      }
      # an open output, such as a spare cell's, is on no net or on one that
      # holds no pin, so it counts with the drivers without a load
      if {$others <= 0} {
        incr unloaded
        if {$name ni $alone} {
          lappend alone $name
        }
      } else {
        fault $spef "$name has no parasitics, though it drives $others [expr {$others == 1 ? "load" : "loads"}]"
      }
    }
    foreach name $listed(partial) {
      fault $spef "$name is only partly annotated"
    }
    note [format "  %s: %d nets with a driver (%d of them ports), %d annotated, %d without a load, %d partly annotated" \
      $spef [expr {$driven + $driven_by_ports}] $driven_by_ports \
      [expr {$driven + $driven_by_ports - [dict get $counts unannotated]}] $unloaded [dict get $counts partial]]
  }
  if {[llength $alone] > 0} {
    note "  drivers without a load, whose nets have no wire:"
    foreach name $alone {
      note "    $name"
    }
  }
  finish
}

# plain SDC
# A hand-off file must read without the project and without the sign-off's
# helper, so every command must be an SDC command, brackets may only hold
# object queries, and no word may name a variable, an expression, a path
# outside the hand-off folder or a file that is not in it. Comments are not
# read and are not judged.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  group_path set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set object_queries {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  all_clocks all_inputs all_outputs all_registers list}
set file_suffixes {sdc tcl lib db v sv vh spef sdf lef def gds oas json toml yaml txt py sh}

proc check_plain {sdc path} {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set number 0
  set commands 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    incr commands
    set command [lindex [split $line " \t"] 0]
    if {$command eq "source"} {
      fault $sdc "line $number sources a file: $line"
    } elseif {$command ni $::sdc_commands} {
      fault $sdc "line $number: $command is no SDC command"
    }
    # names in braces are taken literally, so only the rest can substitute
    set bare [regsub -all {\{[^\{\}]*\}} $line {{}}]
    if {[string first "\$" $bare] >= 0} {
      fault $sdc "line $number names a Tcl variable: $line"
    }
    foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
      if {$query ni $::object_queries} {
        fault $sdc "line $number evaluates $query: $line"
      }
    }
    foreach word [regexp -all -inline {[^\s\{\}\[\]"]+} $line] {
      if {[regexp {^[/~]} $word] || [regexp {(^|/)\.\.(/|$)} $word]} {
        fault $sdc "line $number names a path outside the hand-off folder: $word"
      } elseif {[regexp {\.([A-Za-z]+)$} $word -> suffix] && [string tolower $suffix] in $::file_suffixes
                && ([string first / $word] >= 0 || ![file exists [file join [file dirname $path] $word]])} {
        fault $sdc "line $number names a file that is not in the hand-off folder: $word"
      }
    }
  }
  if {$commands == 0} {
    fault $sdc "no command"
  }
  return $commands
}

# constraints of one mode and corner
# The file is read alone on the hand-off netlist, the corner's parasitics
# and Liberty, and the worst slack of each kind of check is noted for the
# comparison with the sign-off. The cells are read from the platform's copy
# of the kit's library, which the sign-off reads.
proc step_constraints {} {
  global level view_dir kit_root platform_dir corner_suffix sram_corner_suffix sram_masters
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set netlist [view v]
  set spef [view $corner.spef]
  set sdc [graded $mode.$corner.sdc]
  checking $sdc
  set files [lmap name [list $netlist $spef $sdc] {file join $view_dir $name}]
  if {$level eq "sorrento_xtc"} {
    lappend files [file join $::env(PARTITION_VIEW_DIR) xtc_partition.$corner.lib]
  }
  require $files [list $netlist $spef $sdc]

  note "constraints of mode $mode at the $corner corner"
  set commands [check_plain $sdc [file join $view_dir $sdc]]
  if {[dict exists $::faults $sdc]} {
    note "  $sdc: not read, since it is no plain SDC"
    finish
  }
  note "  $sdc: $commands commands, plain SDC"
  checking $netlist $spef

  define_corners $corner
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
  }
  link_netlist $corner
  foreach problem [captured [list read_sdc [file join $view_dir $sdc]]] {
    fault $sdc $problem
  }
  foreach problem [captured [list read_spef [file join $view_dir $spef]]] {
    fault $spef $problem
  }

  set clocks [lmap clock [all_clocks] {format "%s %g ns" [get_name $clock] [get_property $clock period]}]
  if {[llength $clocks] == 0} {
    fault $sdc "no clock"
  }
  note "  $sdc: clocks [join $clocks {, }]"
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  if {$text eq ""} {
    note "  check_setup: nothing reported"
  } else {
    note "  check_setup:"
    foreach line [split $text "\n"] {
      note "    [string trim $line]"
    }
  }

  # worst slack of each kind of check
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set kind [string map {" " _} [$end check_role]]
      set slack [get_property $end slack]
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]]]
      }
    }
    if {[dict size $worst] == 0} {
      fault $sdc "no path with a $side delay check"
    }
    dict for {kind found} $worst {
      lassign $found slack from to
      note [format "  slack %s %.6f %s to %s" $kind $slack $from $to]
    }
  }
  finish
}

sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
switch -- $step {
  block { step_block }
  parasitics { step_parasitics }
  constraints { step_constraints }
  default {
    note "FAIL unknown step $step"
    exit 1
  }
}
