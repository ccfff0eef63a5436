source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
set_thread_count [env_or THREADS 8]
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path 5_2_route odb]
set_wire_values
set_routing_layers -signal [signal_layers $design]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# clock arrival on extracted wires
# The tree holds each partition pin within its skew limit at the latency
# of the views, but the copies' registers then came out up to 0.13 ns apart
# at the slow corner, and with a copy's own spread more than the 0.15 ns
# that the port budgets allow between a top and a partition register. Each
# copy gets the number of buffers in front of its clock pin that leaves the
# least skew to the top's registers on its data pins, judged on the routed
# wires. The skew is judged with the sign-off's cell library and the
# routed DEF's extraction (flow/extract.tcl), as flat timing judges it.
set estimate {}
foreach corner $route_corners {
  lappend estimate "read_spef -corner $corner [stage_path 5_2_route.$corner spef]"
}
read_constraints_after_tree $::env(SDC) [join $estimate "; "]

proc view_latency {lib pin slew} {
  # mean of the earliest and latest insertion delay of the view at a slew
  set text [read [set handle [open $lib]]]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    flow_fail "no pin $pin in $lib"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template row]} {
      flow_fail "no $kind on pin $pin in $lib"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
    if {![regexp $pattern $text -> index]} {
      flow_fail "no template $template in $lib"
    }
    set slews [split $index ,]
    set delays [split $row ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set s0 [lindex $slews [expr {$i - 1}]]
        set s1 [lindex $slews $i]
        set d0 [lindex $delays [expr {$i - 1}]]
        set d1 [lindex $delays $i]
        set value [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    flow_fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set view_lib [block_view [lindex [env_or BLOCKS ""] 1] slow]
set register_latency {}
set handle [open [regsub {\.lib$} $view_lib .latency]]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] port register latency
  dict lappend register_latency $port $latency
}
close $handle

# registers on the other side of each copy's data pins
# A copy's port registers are taken at its pin's arrival plus each one's
# latency from the partition's own slow view session, which had an ideal
# edge at the pin, plus what the pin's real edge adds to the view's
# latency. An input's skew is the copy's register less the top register,
# an output's the other way round, so a delay d in front of the pin adds d
# to the first and takes it from the second.
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend found $clock_pin
    }
  }
  return [lsort -unique $found]
}
proc copy_pairs {name} {
  global partition_clock_pin partition_test_pins register_latency
  set pairs {}
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {[string match ring_* $port] || $port eq $partition_clock_pin} {
      continue
    }
    set test 0
    foreach pattern $partition_test_pins {
      if {[string match $pattern $port]} {
        set test 1
      }
    }
    if {$test} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set sign 1
      set outers [register_clock_pins [get_fanin -to $pin -startpoints_only -flat]]
    } else {
      set sign -1
      set outers [register_clock_pins [get_fanout -from $pin -endpoints_only -flat]]
    }
    if {[llength $outers] == 0} {
      continue
    }
    if {![dict exists $register_latency $port]} {
      flow_fail "the partition's views give no register latency for $port"
    }
    foreach outer $outers {
      foreach inner [dict get $register_latency $port] {
        lappend pairs [list $sign [clock_arrival $outer] $inner $port [get_full_name $outer]]
      }
    }
  }
  return $pairs
}
proc worst_skew {pairs arrival} {
  set worst 0.0
  foreach pair $pairs {
    lassign $pair sign outer inner
    set skew [expr {$sign * ($arrival + $inner - $outer)}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  return $worst
}

# the pairs that bound a copy's skew from each side
proc skew_bounds {pairs arrival} {
  set low ""
  set high ""
  foreach pair $pairs {
    lassign $pair sign outer inner port register
    set skew [expr {$sign * ($arrival + $inner - $outer)}]
    if {$low eq "" || $skew < [lindex $low 0]} {
      set low [list $skew $port $register]
    }
    if {$high eq "" || $skew > [lindex $high 0]} {
      set high [list $skew $port $register]
    }
  }
  return [format "from %+.3f ns (%s, %s) to %+.3f ns (%s, %s)" {*}$low {*}$high]
}

# buffers for each copy, chosen for the least worst skew at a step each
set plan {}
foreach name $partition_instances {
  set pin [get_pins $name/$partition_clock_pin]
  set edge [expr {[view_latency $view_lib $partition_clock_pin [get_property $pin slew_max_rise]]
    - [view_latency $view_lib $partition_clock_pin 0.0]}]
  set arrival [expr {[clock_arrival $pin] + $edge}]
  set pairs [copy_pairs $name]
  if {[llength $pairs] == 0} {
    flow_fail "no top register found on the data pins of $name"
  }
  set best_cell ""
  set best_count 0
  set before [worst_skew $pairs $arrival]
  set best_worst $before
  # A copy within the budgets' skew, less the least gain, is left alone.
  if {abs($before) <= $partition_skew_limit($flow_grade) - $partition_skew_gain} {
    set partition_clock_candidates {}
  } else {
    set partition_clock_candidates $partition_clock_buffers
  }
  foreach {cell step} $partition_clock_candidates {
    for {set count 1} {$count <= $partition_clock_buffers_max} {incr count} {
      set worst [worst_skew $pairs [expr {$arrival + $count * $step}]]
      if {abs($worst) < abs($best_worst) - $partition_skew_gain} {
        set best_cell $cell
        set best_count $count
        set best_worst $worst
      }
    }
  }
  dict set plan $name [list $best_cell $best_count]
  puts "$name: skew before the buffers [skew_bounds $pairs $arrival]"
  puts [format "%s: pin at %.3f ns, its edge adds %.3f ns, worst skew %+.3f ns, %d of %s for %+.3f ns" \
    $name [clock_arrival $pin] $edge $before $best_count [expr {$best_cell eq "" ? "none" : $best_cell}] $best_worst]
}

# buffers in front of the chosen copies
# Each buffer's delay is read on estimated wires, before and after it, and
# the other cells are locked so that only the new ones are placed.
global_route -start_incremental
estimate_parasitics -placement
set touched {}
set buffers {}
dict for {name chosen} $plan {
  lassign $chosen cell count
  set pin [get_pins $name/$partition_clock_pin]
  set iterm [[$block findInst $name] findITerm $partition_clock_pin]
  for {set added 1} {$added <= $count} {incr added} {
    set before [clock_arrival $pin]
    lassign [$iterm getAvgXY] found x y
    lappend touched [[$iterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {[ord::dbu_to_microns $x] - $partition_clock_offset}] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    lappend buffers [expr {[catch {$buffer getName} found] ? [get_full_name $buffer] : $found}]
    lappend touched [[$iterm getNet] getName]
    estimate_parasitics -placement
    puts [format "%s: %s %d adds %.3f ns" $name $cell $added [expr {[clock_arrival $pin] - $before}]]
  }
}
# A buffer in front of u_part0 or u_part1 stands in the west strip, whose
# fence the legaliser keeps cells that are no members out of, and one was
# moved 632 um away. It joins the strip's group first.
join_strip_groups
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# route the changed nets
lassign [split [signal_layers $design] -] bottom_layer top_layer
detailed_route -output_drc [report_file 5_3_clock_eco_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
global_connect

lassign [count_markers [report_file 5_3_clock_eco_drc.rpt]] markers outline_markers
report_line 5_3_clock_eco route "drc $markers drc_outline $outline_markers clock_buffers [llength $buffers]"
report_area 5_3_clock_eco
save_stage 5_3_clock_eco
