source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
if {[env_or DESIGN ""] eq "sorrento_xtc"} {
  set setup_margin $top_setup_margin
}
if {[env_or ROUTE_HOOKS ""] ne ""} {
  source $::env(ROUTE_HOOKS)
}

# A block's views sit side by side, one Liberty file for each corner, named
# like the slow one.
proc block_view {lib corner} {
  set view [regsub {\.slow\.lib$} $lib ".$corner.lib"]
  if {![file exists $view]} {
    flow_fail "the block has no $corner view ($view)"
  }
  return $view
}

proc read_corners {corners {blocks {}}} {
  global tech_lef cell_lef kit_root sram_masters
  if {[llength $corners] > 0} {
    define_corners {*}$corners
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_root/sg13g2_sram/lef/$master.lef
  }
  foreach {lef lib} $blocks {
    read_lef $lef
  }
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    foreach {lef lib} $blocks {
      read_liberty -corner $corner [block_view $lib $corner]
    }
  }
}

# The port budgets count from the mean clock arrival, which the constraints
# find only on propagated clocks with wires, so they are read once to name
# the clocks, and again once the wires are estimated.
proc read_constraints_after_tree {sdc estimate} {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  uplevel #0 $estimate
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

proc signal_layers {design} {
  global partition_signal_layers top_signal_layers
  return [expr {$design eq "xtc_partition" ? $partition_signal_layers : $top_signal_layers}]
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# padding of hold into the SRAMs
# The clock pins take the clock's own setup uncertainty and a larger hold
# one, which the timer prefers over the clock's.
proc pad_sram_hold {margin} {
  global sram_masters sram_clock_pin sram_clock hold_uncertainty setup_uncertainty_share
  set period [get_property [lindex [get_clocks $sram_clock] 0] period]
  foreach inst [instances_of $sram_masters] {
    set pin [get_pins [$inst getName]/$sram_clock_pin]
    set_clock_uncertainty -setup [expr {$setup_uncertainty_share * $period}] $pin
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] $pin
  }
}

# hold repair
# Hold repair took the top's buffer of corr_valid, which drives five input
# registers, down to sg13g2_buf_1 for the hold of some of them, and all five
# lost 0.3 to 1.3 ns of setup. The buffers of the design's input ports keep
# their size through it, so the padding goes in front of the registers that
# need it.
proc repair_hold {margin} {
  global hold_kept_port_buffers
  set block [ord::get_db_block]
  set kept {}
  if {[env_or DESIGN ""] in $hold_kept_port_buffers} {
    # the port buffer may stand behind hold cells of an earlier round
    set pending {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isDoNotTouch] || ![regexp {^(input|hold)\d+$} [$inst getName]]} {
          continue
        }
        $inst setDoNotTouch 1
        lappend kept $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  repair_timing -hold -hold_margin $margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  puts "hold repair: [llength $kept] port buffers and hold cells before them kept"
}

# New clock, repair and diode cells join no placement group, and the
# legaliser keeps cells that are no members out of a strip, far from the
# registers they serve. Each one that lies in a strip joins its group
# first. Where two strips overlap, a cell joins the group that most of its
# neighbours on its nets belong to.
proc join_strip_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set groups {}
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          lappend groups [lindex [$region getGroups] 0]
        }
      }
    }
    if {[llength $groups] == 0} {
      continue
    }
    set choice [lindex $groups 0]
    if {[llength $groups] > 1} {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL" && $group in $groups} {
            dict incr votes [$group getName]
          }
        }
      }
      set best 0
      foreach group $groups {
        if {[dict exists $votes [$group getName]] && [dict get $votes [$group getName]] > $best} {
          set best [dict get $votes [$group getName]]
          set choice $group
        }
      }
    }
    $choice addInst $inst
    incr joined
  }
  if {$joined > 0} {
    puts "strips: $joined new cells join their groups"
  }
}

# The tree builder legalises its buffers as it goes, and would carry those
# of the strips' registers out of the strips. The strips are taken off for
# the tree and put back with every cell that then lies in them.
proc release_strips {} {
  set block [ord::get_db_block]
  set strips {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend strips [list [$region getName] [$region getRegionType] $boxes]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $strips
}

# A cell where two strips overlap lies in the other strip's fence whichever
# group it joins, which the placement check counts as illegal, so the
# overlap is blocked for placement.
proc restore_strips {strips} {
  set block [ord::get_db_block]
  foreach strip $strips {
    lassign $strip name type boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
  }
  set boxes [concat {*}[lmap strip $strips {lindex $strip 2}]]
  for {set first 0} {$first < [llength $boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
      lassign [lindex $boxes $first] ax1 ay1 ax2 ay2
      lassign [lindex $boxes $second] bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set y1 [expr {max($ay1, $by1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$x1 < $x2 && $y1 < $y2} {
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        puts [format "strips: overlap %.2f %.2f %.2f %.2f blocked" [ord::dbu_to_microns $x1] \
          [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
      }
    }
  }
  join_strip_groups
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isCore] && [[$iterm getMTerm] getName] eq "CLK" \
    && [$master findMTerm GCLK] eq "NULL"}]
}

# A clock whose port net still reaches registers directly has no tree, so a
# buffer is put behind the port.
proc mend_clock_roots {} {
  global clock_root_buffer
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set direct 0
      foreach iterm [[$bterm getNet] getITerms] {
        if {[is_register_clock $iterm]} {
          incr direct
        }
      }
      if {$direct > 0} {
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_root_buffer \
          -buffer_name ${name}_root -net_name ${name}_root
        puts "clock $name: $direct registers on the port net, root buffer added"
      }
    }
  }
}

# clock tree leaves
# The tree builder may start a tree with a pair of inverters, so the walk
# passes inverters too and counts them.
proc ungated_from {net root} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$output getITerms] {
      if {[is_register_clock $iterm]} {
        incr registers
      }
    }
    if {$registers > 0 && [ungated_from $input $root]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Each chain is followed from its scan input, through buffers and delay
# cells, to a flop's shift input and on from that flop's output, until the
# scan output. Every scan flop of the chain's clock must be passed once.
proc chain_next {net scan_out} {
  set pending [list $net]
  set found {}
  set steps 0
  while {[llength $pending] > 0 && $steps < 1000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr steps
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Spare flops stay off the chains until a fix takes one into use.
proc check_scan_chains {design} {
  global scan_chains spare_prefix
  set block [ord::get_db_block]
  foreach {clock scan_in scan_out} $scan_chains($design) {
    set expected 0
    set spares 0
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && [clock_source [$inst findITerm CLK]] eq $clock} {
        if {[string match $spare_prefix* [$inst getName]]} {
          incr spares
        } else {
          incr expected
        }
      }
    }
    set net [[$block findBTerm $scan_in] getNet]
    set passed 0
    set end ""
    while {$net ne "NULL" && $passed <= $expected} {
      set next [chain_next $net $scan_out]
      if {[llength $next] != 1} {
        set names [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}]
        flow_fail "scan chain $scan_in: [llength $next] successors after $passed flops ([$net getName] to $names)"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {[clock_source [$item findITerm CLK]] ne $clock} {
        flow_fail "scan chain $scan_in passes [$item getName], which is not on $clock"
      }
      incr passed
      set net [[$item findITerm Q] getNet]
    }
    if {$end ne $scan_out || $passed != $expected} {
      flow_fail "scan chain $scan_in ends at '$end' after $passed of $expected flops"
    }
    puts "scan chain $scan_in -> $scan_out: $passed flops on $clock, intact, $spares spare flops off the chain"
  }
}

# slack at each corner, one line a corner
proc report_corners {stage} {
  global route_corners
  set handle [open [report_file ${stage}_timing.txt] w]
  foreach corner $route_corners {
    set line [format "%s %s setup_ws %.3f setup_tns %.3f hold_ws %.3f hold_tns %.3f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $handle $line
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > [report_file ${stage}_${corner}_setup.rpt]
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 3 > [report_file ${stage}_${corner}_hold.rpt]
    report_clock_latency -corner $corner -digits 3 > [report_file ${stage}_${corner}_clock.rpt]
    report_clock_skew -corner $corner -digits 3 >> [report_file ${stage}_${corner}_clock.rpt]
  }
  close $handle
  report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> [report_file ${stage}_timing.txt]
  report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> [report_file ${stage}_timing.txt]
}

# worst hold slack into the SRAMs, over every loaded corner
proc sram_hold_slack {} {
  global sram_masters
  set worst ""
  foreach inst [instances_of $sram_masters] {
    foreach pin [get_pins [$inst getName]/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Markers of the router's checker, as {counted outline}. A pin that ends on
# the die's outline where the outline turns inward (the top's notch) meets
# the space outside the die, which the checker counts as a short against an
# obstruction 2 nm wide. Those are listed apart, and the sign-off's own
# routing check passes them.
proc count_markers {report} {
  set edges {}
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x2 y2
    lappend edges [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}]
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set counted 0
  set outline 0
  foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text] {
    set on_outline 0
    if {[regexp {violation type: Short\s+srcs: net:\S+ obstruction:\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
          $marker -> lx ly ux uy] && min($ux - $lx, $uy - $ly) <= 0.002} {
      set x [expr {($lx + $ux) / 2}]
      set y [expr {($ly + $uy) / 2}]
      foreach edge $edges {
        lassign $edge x1 y1 x2 y2
        if {($x1 == $x2 && abs($x - $x1) <= 0.001 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
              || ($y1 == $y2 && abs($y - $y1) <= 0.001 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
          set on_outline 1
        }
      }
    }
    if {$on_outline} {
      incr outline
    } else {
      incr counted
    }
  }
  return [list $counted $outline]
}

proc report_line {stage name text} {
  puts "$stage $text"
  set handle [open [report_file ${stage}_$name.txt] w]
  puts $handle "$stage $text"
  close $handle
}

# A diode beside each input pin of a partition and beside each gate that a
# partition's output drives, unless a diode of the net stood within 50 um
# of it before the call. New diodes are placed, not legalised.
proc add_block_diodes {} {
  global diode_cell partition_instances
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode_master} {
      lappend existing [$inst getName]
    }
  }
  set diodes 0
  foreach name $partition_instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]
                && [[$load getInst] getMaster] ne $diode_master} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set served 0
        foreach other [$net getITerms] {
          if {[[$other getInst] getName] in $existing} {
            lassign [[$other getInst] getLocation] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
              set served 1
            }
          }
        }
        if {$served} {
          continue
        }
        # A diode placed on the partition's edge belongs to no strip, and
        # the legaliser then moved it hundreds of um away, into c01 and
        # the channels, with its net behind it. It goes just outside the
        # edge that the pin lies on instead.
        if {[[$target getInst] getMaster] eq [[$block findInst $name] getMaster]} {
          set outline [[$target getInst] getBBox]
          set gaps [list \
            west [expr {abs($x - [$outline xMin])}] east [expr {abs($x - [$outline xMax])}] \
            south [expr {abs($y - [$outline yMin])}] north [expr {abs($y - [$outline yMax])}]]
          set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
          switch $side {
            west { set x [expr {[$outline xMin] - [$diode_master getWidth]}] }
            east { set x [$outline xMax] }
            south { set y [expr {[$outline yMin] - [$diode_master getHeight]}] }
            north { set y [$outline yMax] }
          }
        }
        set index $diodes
        while {[$block findInst ${name}_diode_$index] ne "NULL"} {
          incr index
        }
        # a kept reset net takes its diode too
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set diode [odb::dbInst_create $block $diode_master ${name}_diode_$index]
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  global_connect
  puts "block diodes: $diodes new"
  return $diodes
}
