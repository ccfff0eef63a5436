source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail_run {message} {
  puts stderr "FLAT FAIL: $message"
  exit 1
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# estimate of a placed top
# Before the top is routed, an OpenROAD session reads its placed DEF and
# writes the netlist and estimated parasitics that stand in for the routed
# ones. The placed top has no clock tree yet.
if {[env_or STAGE timing] eq "estimate"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_root/sg13g2_sram/lef/$master.lef
  }
  read_lef $::env(BLOCK_LEF)
  read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix(slow).lib
  read_def $::env(DEF)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file [file join $out_dir sorrento_xtc.spef]
  write_verilog [file join $out_dir sorrento_xtc.v]
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_netlist $::env(PART_NETLIST)
set part_spef $::env(PART_SPEF)
set parasitics_note [env_or PARASITICS_NOTE "top and partition extracted from their routed layouts"]
set constraints_dir [env_or CONSTRAINTS_DIR constraints]
# grade of the core clock, read as the layout reads it (flow/common.tcl)
set ::grade [env_or GRADE fast]
sta::set_thread_count [env_or THREADS 8]

foreach file [list $top_netlist $top_spef $part_netlist $part_spef] {
  if {![file exists $file]} {
    fail_run "missing input $file"
  }
}

# libraries of one corner
# The layout reads the kit's cell library, which gives each input pin a
# range of capacitance, and the sign-off the platform's copy, which gives
# one value. Flat timing reads the sign-off's copy, so that a path inside a
# partition differs from the partition's own analysis only by its context.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
foreach master $sram_masters {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner_suffix($corner).lib
}

# netlists
# The partition's Liberty view is never read, so that every copy links to
# the partition's own netlist and its registers are timed in place.
read_verilog $part_netlist
read_verilog $top_netlist
link_design sorrento_xtc
foreach name $partition_instances {
  set cell [get_cells $name]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail_run "$name is not linked as a module"
  }
}

# parasitics
# The top's file goes first. Each copy of the partition's file joins its
# port nets to the top's nets at the partition pins, and reading the top's
# file again afterwards would cut those joins.
proc read_parasitics {} {
  global top_spef part_spef partition_instances
  read_spef $top_spef
  foreach name $partition_instances {
    read_spef -path $name $part_spef
  }
}

# constraints
# The top's port budgets count from the mean clock arrival at its own
# registers, as the sign-off takes it with each partition a macro. Read
# here, with every copy linked to its netlist, the committed constraints
# would take the copies' 11,000 registers into that mean and count the top's
# ports from the partitions' earlier arrival (0.034 ns at the fast corner
# on clk, 0.078 ns on ring_clk). The top's stand-alone constraints of the
# hand-off carry the sign-off's arrival as a number, so they are read
# instead once they are given, and the parasitics only after them.
# The committed constraints need the extracted clock tree for that mean, so
# the parasitics are read before them and once more after them, because a
# port load set later is timed wrongly until then.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::hold_test_inputs 1
}
set top_sdc [env_or TOP_SDC ""]
if {$top_sdc eq ""} {
  set top_sdc [file join $constraints_dir sorrento_xtc.$mode.sdc]
  read_parasitics
}
if {![file exists $top_sdc]} {
  fail_run "no constraints $top_sdc"
}
puts "top constraints: $top_sdc"
read_sdc $top_sdc
set_propagated_clock [all_clocks]
read_parasitics

# A second read of a copy's file adds to the first where nothing came
# between them that dropped it, so the clock root net of each copy is held to its
# value in the file.
set handle [open $part_spef]
set spef_text [read $handle]
close $handle
if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) PF} $spef_text -> spef_unit]
    || ![regexp -line {^\*(\d+) (clknet_0_clk)$} $spef_text -> spef_index spef_net]
    || ![regexp -line "^\\*D_NET \\*$spef_index (\\S+)" $spef_text -> spef_total]} {
  fail_run "no capacitance unit or clock net in $part_spef"
}
unset spef_text
set expected [expr {$spef_total * $spef_unit}]
foreach name $partition_instances {
  set net_file [file join $out_dir net.txt]
  report_net -digits 6 $name/$spef_net > $net_file
  set handle [open $net_file]
  set net_text [read $handle]
  close $handle
  file delete $net_file
  if {![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $net_text -> wire wire_max]} {
    fail_run "no wire capacitance of $name/$spef_net"
  }
  if {$wire_max ne ""} {
    set wire [expr {max($wire, $wire_max)}]
  }
  if {abs($wire - $expected) > 0.01 * $expected + 1e-6} {
    fail_run [format "net %s/%s has %.5f pF of wire, its file gives %.5f" $name $spef_net $wire $expected]
  }
}
puts [format "parasitics: %s of every copy holds %.5f pF of wire, as its file gives" $spef_net $expected]

# annotation
with_output_to_variable annotation {report_parasitic_annotation}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation match partial
set handle [open [file join $out_dir annotation.txt] w]
puts $handle $annotation
close $handle

# slack
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "none"
  }
  return [format %.3f $value]
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > [file join $out_dir setup_groups.rpt]
report_checks -path_delay min -group_path_count 1 -format end -digits 3 > [file join $out_dir hold_groups.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file join $out_dir hold.rpt]

# clock at the partitions' pins
# The top's edge is read at the loads of each copy's clock pins, where the
# partition's own analysis sees the edge of its port driver. The insertion
# delay runs from the top's clock port, early and late.
set handle [open [file join $out_dir clock_pins.tsv] w]
puts $handle "copy\tpin\tload\tslew_ns\tearly_ns\tlate_ns"
set clock_pin_lines {}
foreach name $partition_instances {
  foreach port {clk ring_clk} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $name/$port]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      fail_run "no load found on $name/$port"
    }
    set worst_slew 0.0
    set earliest ""
    set latest ""
    foreach pin $loads {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $port [get_full_name $pin] $slew $early $late]
      set worst_slew [expr {max($worst_slew, $slew)}]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    lappend clock_pin_lines [format "%-8s %-9s %6.3f %6.3f %6.3f" $name $port $worst_slew $earliest $latest]
  }
}
close $handle

# paths across the partitions' edges
set crossing_file [file join $out_dir crossing.rpt]
file delete $crossing_file
set crossing_lines {}
foreach name $partition_instances {
  set edge_pins(in) [get_pins $name/* -filter "direction == input"]
  set edge_pins(out) [get_pins $name/* -filter "direction == output"]
  foreach way {in out} {
    foreach delay {max min} {
      set ends [find_timing_paths -through $edge_pins($way) -path_delay $delay -group_path_count 1]
      if {[llength $ends] == 0} {
        lappend crossing_lines [format "%-8s %-4s %-6s %9s" $name $way [expr {$delay eq "max" ? "setup" : "hold"}] none]
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      lappend crossing_lines [format "%-8s %-4s %-6s %9s  %s -> %s" $name $way \
        [expr {$delay eq "max" ? "setup" : "hold"}] [slack_text [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      report_checks -through $edge_pins($way) -path_delay $delay -fields {slew cap} -digits 3 >> $crossing_file
    }
  }
}

# budgets of the partition's ports, read from its own constraints
# The partition's constraints are run in an interpreter of their own in
# which the timing commands only record their arguments.
set budget_interp [interp create]
set ::budget_clocks {}
set ::budget_groups {}
proc record_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  dict set ::budget_clocks $name period $period
}
proc record_uncertainty {args} {
  set side [expr {"-hold" in $args ? "hold" : "setup"}]
  set values [lsearch -all -inline -not -glob $args -*]
  lassign $values value clocks
  foreach clock $clocks {
    dict set ::budget_clocks $clock $side $value
  }
}
proc record_delay {way args} {
  set clock ""
  set limit ""
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -max - -min { set limit [string range $word 1 end] }
      -add_delay {}
      default { lappend values $word }
    }
  }
  lassign $values delay ports
  if {$limit eq "" || $clock eq ""} {
    fail_run "budget without -max, -min or -clock: $args"
  }
  set key [list $way $clock $ports]
  dict set ::budget_groups $key $limit $delay
}
$budget_interp alias create_clock record_clock
$budget_interp alias set_clock_uncertainty record_uncertainty
$budget_interp alias set_input_delay record_delay in
$budget_interp alias set_output_delay record_delay out
foreach command {set_case_analysis set_timing_derate set_driving_cell set_load set_max_delay set_false_path} {
  $budget_interp alias $command list
}
$budget_interp alias get_ports concat
$budget_interp alias get_clocks concat
$budget_interp alias all_inputs list *
$budget_interp alias all_outputs list *
$budget_interp eval {
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}
# Files from outside the constraints folder are the sign-off's helpers,
# which need a timer, and are left out.
$budget_interp eval [list set constraints_dir [file normalize $constraints_dir]]
$budget_interp eval {
  rename source source_file
  proc source {file} {
    if {[file dirname [file normalize $file]] ne $::constraints_dir} {
      return
    }
    uplevel #0 [list source_file $file]
  }
}
$budget_interp eval [list set grade $::grade]
$budget_interp eval [list source [file join $constraints_dir xtc_partition.$mode.sdc]]
interp delete $budget_interp
if {[dict size $::budget_groups] == 0} {
  fail_run "no port budget found in xtc_partition.$mode.sdc"
}

# mean clock arrival at each copy's registers, midway between early and late
# The SRAMs count as macros, as in the partition's own timing, and are left
# out.
set memories {}
foreach master $sram_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    lappend memories [get_full_name $cell]
  }
}
foreach clock [dict keys $::budget_clocks] {
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner ni $partition_instances} {
      continue
    }
    if {[file dirname $name] in $memories} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    lappend latencies($owner,$clock) [expr {($early + $late) / 2.0}]
  }
}
foreach name $partition_instances {
  foreach clock [dict keys $::budget_clocks] {
    if {![info exists latencies($name,$clock)]} {
      fail_run "no register of $name is clocked by $clock"
    }
    set mean($name,$clock) [expr {[tcl::mathop::+ {*}$latencies($name,$clock)] / [llength $latencies($name,$clock)]}]
  }
}

# worst arrival or required time on a pin; empty where no path is timed
proc pin_times {pin kind delay} {
  set times {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${delay}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {$kind eq "arrival"} {
      lappend times $arrival
      continue
    }
    set slack [get_property $pin slack_${delay}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    lappend times [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {[llength $times] == 0} {
    return ""
  }
  set latest [expr {($kind eq "arrival") == ($delay eq "max")}]
  return [expr {$latest ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# external delay seen at one partition pin
# An input sees the latest (earliest) arrival at the partition's own loads
# of the pin, less the mean clock arrival. An output sees the time from the
# pin to the capturing register, found from the required time at the
# partition's driver of the pin, as the partition's output delay would give
# it: the capturing edge and the mean arrival, less the uncertainty.
proc seen_delay {instance port way clock delay} {
  global mean
  set inner [get_nets -quiet $instance/$port]
  if {[llength $inner] != 1} {
    fail_run "no net inside $instance for port $port"
  }
  set direction [expr {$way eq "in" ? "input" : "output"}]
  set seen {}
  foreach pin [get_pins -of_objects $inner -filter "direction == $direction"] {
    if {$way eq "in"} {
      set time [pin_times $pin arrival $delay]
      if {$time ne ""} {
        lappend seen [expr {$time - $mean($instance,$clock)}]
      }
      continue
    }
    set time [pin_times $pin required $delay]
    if {$time eq ""} {
      continue
    }
    set period [dict get $::budget_clocks $clock period]
    if {$delay eq "max"} {
      set edge [expr {$period + $mean($instance,$clock) - [dict get $::budget_clocks $clock setup]}]
      lappend seen [expr {$edge - $time}]
    } else {
      set edge [expr {$mean($instance,$clock) + [dict get $::budget_clocks $clock hold]}]
      lappend seen [expr {$edge - $time}]
    }
  }
  if {[llength $seen] == 0} {
    return ""
  }
  return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$seen] : [tcl::mathfunc::min {*}$seen]}]
}

proc delay_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set budget_lines {}
set budget_faults 0
set budget_checked 0
dict for {key limits} $::budget_groups {
  lassign $key way clock patterns
  set label [string map {{[*]} {}} [join $patterns " "]]
  set budget_max [expr {[dict exists $limits max] ? [dict get $limits max] : ""}]
  set budget_min [expr {[dict exists $limits min] ? [dict get $limits min] : ""}]
  foreach name $partition_instances {
    set worst_max ""
    set worst_min ""
    set worst_port(max) ""
    set worst_port(min) ""
    set ports 0
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        incr ports
        set port [string range [get_full_name $pin] [string length $name/] end]
        set value [seen_delay $name $port $way $clock max]
        if {$value ne "" && ($worst_max eq "" || $value > $worst_max)} {
          set worst_max $value
          set worst_port(max) $port
        }
        set value [seen_delay $name $port $way $clock min]
        if {$value ne "" && ($worst_min eq "" || $value < $worst_min)} {
          set worst_min $value
          set worst_port(min) $port
        }
      }
    }
    if {$ports == 0} {
      fail_run "no pin of $name matches $patterns"
    }
    set status held
    if {$worst_max eq "" && $worst_min eq ""} {
      set status untimed
    } else {
      incr budget_checked
      if {($budget_max ne "" && $worst_max ne "" && $worst_max > $budget_max)
          || ($budget_min ne "" && $worst_min ne "" && $worst_min < $budget_min)} {
        set status MISSED
        incr budget_faults
      }
    }
    lappend budget_lines [format "%-44s %-3s %-8s %-8s %8s %8s %8s %8s  %-7s %s" \
      $label $way $clock $name [delay_text $worst_max] [delay_text $budget_max] \
      [delay_text $worst_min] [delay_text $budget_min] $status [string trim "$worst_port(max) $worst_port(min)"]]
  }
}
if {$budget_checked == 0} {
  fail_run "no partition port is timed, so no budget could be checked"
}

# clock arrival at the registers on each side of every partition pin
# Each data pin of a copy is followed to the registers that it feeds or that
# drive it, inside the copy and in the top or the next copy. Both clock
# pins' latest arrivals go to port_skew.tsv, one line a pair.
set test_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      lappend found $clock_pin
    }
  }
  return [lsort -unique $found]
}
set handle [open [file join $out_dir port_skew.tsv] w]
puts $handle "copy\tpin\tway\tinside\toutside\tinside_ns\toutside_ns"
set skew_pairs 0
foreach name $partition_instances {
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    set skip 0
    foreach pattern $test_ports {
      if {[string match $pattern $port]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set way in
      set inside [register_clock_pins [get_fanout -from $pin -endpoints_only -flat]]
      set outside [register_clock_pins [get_fanin -to $pin -startpoints_only -flat]]
    } else {
      set way out
      set inside [register_clock_pins [get_fanin -to $pin -startpoints_only -flat]]
      set outside [register_clock_pins [get_fanout -from $pin -endpoints_only -flat]]
    }
    foreach inner $inside {
      foreach outer $outside {
        set inner_time [get_property $inner arrival_max_rise]
        set outer_time [get_property $outer arrival_max_rise]
        if {![string is double -strict $inner_time] || ![string is double -strict $outer_time]
            || abs($inner_time) > 1e6 || abs($outer_time) > 1e6} {
          continue
        }
        puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $name $port $way \
          [get_full_name $inner] [get_full_name $outer] $inner_time $outer_time]
        incr skew_pairs
      }
    }
  }
}
# the top's own port registers, with no register on the other side
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set skip 0
  foreach pattern $test_ports {
    if {[string match $pattern $port_name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set way in
    set inside [register_clock_pins [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set way out
    set inside [register_clock_pins [get_fanin -to $port -startpoints_only -flat]]
  }
  foreach inner $inside {
    set inner_time [get_property $inner arrival_max_rise]
    if {[string is double -strict $inner_time] && abs($inner_time) < 1e6} {
      puts $handle [format "top\t%s\t%s\t%s\t-\t%.4f\t-" $port_name $way [get_full_name $inner] $inner_time]
    }
  }
}
close $handle
if {$skew_pairs == 0} {
  fail_run "no register pair found across the partitions' pins"
}

# slack of every top net, for the bus check
set handle [open [file join $out_dir net_slack.tsv] w]
puts $handle "net\tsetup\thold"
# A net that ends on partition pins is followed to the partition's own
# pins on it, since a top net between two partitions has no other.
foreach net [get_nets *] {
  set setup ""
  set hold ""
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
      continue
    }
    foreach inner [get_nets -quiet [get_full_name $pin]] {
      lappend pins {*}[get_pins -quiet -of_objects $inner]
    }
  }
  foreach pin $pins {
    foreach {side delay} {setup max hold min} {
      set value [get_property $pin slack_$delay]
      if {[string is double -strict $value] && abs($value) < 1e6 && ([set $side] eq "" || $value < [set $side])} {
        set $side $value
      }
    }
  }
  puts $handle [format "%s\t%s\t%s" [get_full_name $net] \
    [expr {$setup eq "" ? "none" : [format %.4f $setup]}] [expr {$hold eq "" ? "none" : [format %.4f $hold]}]]
}
close $handle

# summary
set faults {}
if {$setup_wns < 0} {
  lappend faults "setup slack [slack_text $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend faults "hold slack [slack_text $hold_wns] ns"
}
if {$budget_faults > 0} {
  lappend faults "$budget_faults budgets missed"
}
if {$partial > 0} {
  lappend faults "$partial drivers only partly annotated"
}
set summary [file join $out_dir summary.txt]
set handle [open $summary w]
puts $handle "flat timing $mode $corner, $::grade grade"
puts $handle "parasitics: $parasitics_note"
puts $handle [format "setup wns %s tns %.3f   hold wns %s tns %.3f" \
  [slack_text $setup_wns] $setup_tns [slack_text $hold_wns] $hold_tns]
puts $handle ""
puts $handle "worst paths across the partitions' edges (slack in ns)"
foreach line $crossing_lines {
  puts $handle "  $line"
}
puts $handle ""
puts $handle "clock at the partitions' pins (ns): copy, pin, transition, insertion delay early and late"
foreach line $clock_pin_lines {
  puts $handle "  $line"
}
puts $handle ""
puts $handle "port budgets of the partition in each position (external delay in ns, seen against budget)"
puts $handle [format "  %-44s %-3s %-8s %-8s %8s %8s %8s %8s  %-7s %s" \
  ports way clock copy "max" budget "min" budget status "worst pins, max and min"]
foreach line $budget_lines {
  puts $handle "  $line"
}
puts $handle ""
foreach name $partition_instances {
  foreach clock [dict keys $::budget_clocks] {
    puts $handle [format "  mean %s arrival at %s registers %.3f ns over %d registers" \
      $clock $name $mean($name,$clock) [llength $latencies($name,$clock)]]
  }
}
puts $handle ""
if {[llength $faults] == 0} {
  puts $handle "PASS flat timing $::grade $mode $corner"
} else {
  puts $handle "FAIL flat timing $::grade $mode $corner: [join $faults {, }]"
}
close $handle
set handle [open $summary]
puts [read $handle]
close $handle
exit [expr {[llength $faults] > 0}]
