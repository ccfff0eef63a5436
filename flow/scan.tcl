# The kit's scan flops have two more pins than the plain ones, so the
# database cannot swap the master in place: each flop is built anew with the
# scan master, its nets moved over and the old instance removed.
proc scan_swap {} {
  global scan_swap scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  array set target $scan_swap
  set enable [[$block findBTerm $scan_enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists target($name)]} {
      continue
    }
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $target($name)] ${old_name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    # shift data comes from the enable until the chains are stitched
    [$scan_inst findITerm SCE] connect $enable
    [$scan_inst findITerm SCD] connect $enable
    # the new flop stays in the old one's placement group, such as a strip
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    $scan_inst rename $old_name
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

proc scan_master_area {} {
  global scan_swap
  set db [ord::get_db]
  array set target $scan_swap
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[info exists target([$master getName])]} {
      set master [$db findMaster $target([$master getName])]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc is_scan_flop {inst} {
  global scan_swap
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_swap {
    if {$name eq $scan} {
      return 1
    }
  }
  return 0
}

# walk back from a clock pin through buffers, inverters and clock gates to
# the port that drives it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && $pin in {A CLK}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# removes a net that drives nothing, with the buffers and tie cells behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne "" && [regexp {_(buf|tiehi|tielo)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  } elseif {$driver ne ""} {
    return
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Chains are ordered in horizontal bands, snaking east and west, so that each
# link is short once the cells are placed.
proc scan_stitch {design} {
  global scan_chains scan_band scan_no_chain_end
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $scan_band]
  foreach {clock scan_in scan_out} $scan_chains($design) {
    set flops {}
    foreach inst [$block getInsts] {
      if {![is_scan_flop $inst]} {
        continue
      }
      if {[clock_source [$inst findITerm CLK]] ne $clock} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend flops [list $row $key $inst]
    }
    if {[llength $flops] == 0} {
      flow_fail "no scan flop is clocked by $clock"
    }
    set order [lsort -integer -index 1 $flops]
    set order [lmap item [lsort -integer -index 0 $order] {lindex $item 2}]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set avoid 0
      foreach pattern $scan_no_chain_end {
        if {[string match $pattern [[lindex $order $index] getName]]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
    }
    if {$index < 0} {
      flow_fail "every flop of the $clock chain is a synchroniser's first stage"
    }
    if {$index != $last} {
      set tail [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $tail
    }

    # nor begin on one
    for {set index 0} {$index < [llength $order]} {incr index} {
      set avoid 0
      foreach pattern $scan_no_chain_end {
        if {[string match $pattern [[lindex $order $index] getName]]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
    }
    if {$index > 0} {
      set head [lindex $order $index]
      set order [linsert [lreplace $order $index $index] 0 $head]
    }

    set in_port [$block findBTerm $scan_in]
    set out_port [$block findBTerm $scan_out]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      flow_fail "scan ports $scan_in and $scan_out are missing"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${scan_in}_net"]
      $in_port connect $previous
    }
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
    }

    # the port was tied low in the netlist until now
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_unloaded $old_net
    }
    if {[llength [$previous getBTerms]] > 0} {
      # The last flop already drives a port, so a buffer keeps the nets apart.
      # Its name and its net's carry no brackets, which the netlist would
      # escape and the DEF not, and the sign-off's extraction then left
      # both nets without parasitics.
      set stem [string map {[ _ ] {}} $scan_out]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${stem}_buffer"]
      lassign [[lindex $order end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "${stem}_net"]
      [$buffer findITerm X] connect $previous
    }
    $out_port connect $previous
    puts "scan chain $scan_in -> $scan_out: [llength $order] flops on $clock"
  }
}
