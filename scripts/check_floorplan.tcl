source [file join [file dirname [info script]] .. flow settings.tcl]

set level $::env(LEVEL)
set placement [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "detailed"}]
set passed 0
set failed 0
proc verdict {name faults detail} {
  global passed failed
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: [join [lrange $faults 0 19] {; }][expr {[llength $faults] > 20 ? " (and [expr {[llength $faults] - 20}] more)" : ""}]"
    incr failed
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_root/sg13g2_sram/lef/$master.lef
}
if {$level eq "sorrento_xtc"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# corners of the die, read from the DEF itself
proc die_points {def} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  regexp {UNITS DISTANCE MICRONS (\d+)} $text match units
  regexp {DIEAREA([^;]*);} $text match corners
  set points {}
  foreach {x y} [regexp -all -inline {[-0-9.]+} $corners] {
    lappend points [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  if {[llength $points] == 2} {
    lassign $points low high
    set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
  }
  return $points
}

proc polygon_area {points} {
  set twice 0.0
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x2 y2
    set twice [expr {$twice + $x1 * $y2 - $x2 * $y1}]
  }
  return [expr {abs($twice) / 2.0}]
}
set die_points [die_points $::env(DEF)]

# side of the die on which a pin lies, from the middle of its shapes
proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      if {$x1 <= $die_lx + 0.01} {
        lappend sides west
      } elseif {$x2 >= $die_ux - 0.01} {
        lappend sides east
      } elseif {$y1 <= $die_ly + 0.01} {
        lappend sides south
      } elseif {$y2 >= $die_uy - 0.01} {
        lappend sides north
      } else {
        lappend sides inner
      }
    }
  }
  return [lsort -unique $sides]
}

proc expected_side {name table} {
  upvar 1 $table pins
  foreach side [array names pins] {
    foreach pattern $pins($side) {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

proc signal_bterms {} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend result $bterm
    }
  }
  return $result
}

# side of a placed macro that holds its signal pins
proc macro_pin_side {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set counts [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lassign [box_um $box] px1 py1 px2 py2
    set distances [dict create south [expr {$py1 - $y1}] north [expr {$y2 - $py2}] \
      west [expr {$px1 - $x1}] east [expr {$x2 - $px2}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr counts $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

proc is_plain_flop {master_name} {
  global scan_swap
  foreach {plain scan} $scan_swap {
    if {$master_name eq $plain} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {master_name} {
  global scan_swap
  foreach {plain scan} $scan_swap {
    if {$master_name eq $scan} {
      return 1
    }
  }
  return 0
}

# Repairs put buffers and inverter pairs into the chains, so loads and
# ports are found through both.
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_buf_*" $master]} {
    return [$inst findITerm X]
  }
  if {[string match "sg13g2_inv_*" $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [repeater_output [$iterm getInst]]
    if {$output eq ""} {
      lappend loads $iterm
    } elseif {[$output getNet] ne "NULL"} {
      lappend loads {*}[net_loads [$output getNet]]
    }
  }
  return $loads
}

proc net_reaches_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [repeater_output [$iterm getInst]]
    if {$output ne "" && [$output getNet] ne "NULL" && [net_reaches_port [$output getNet] $port_name]} {
      return 1
    }
  }
  return 0
}

proc check_scan {design} {
  global scan_chains spare_prefix
  set block [ord::get_db_block]
  set plain {}
  set scan_flops 0
  set spares 0
  set open_faults {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_plain_flop $name]} {
      lappend plain [$inst getName]
    } elseif {[is_scan_flop $name] && [string match $spare_prefix* [$inst getName]]} {
      # spare flops stay off the chains with their output open
      incr spares
      if {[[$inst findITerm Q] getNet] ne "NULL"} {
        lappend open_faults "spare [$inst getName] drives a net"
      }
    } elseif {[is_scan_flop $name]} {
      incr scan_flops
    }
  }
  verdict scan_flops [concat [lmap name $plain {string cat "$name is no scan flop"}] $open_faults] \
    "all [expr {$scan_flops + $spares}] flops are scan flops, $spares of them spares with open outputs"

  set faults {}
  set visited 0
  foreach {clock scan_in scan_out} $scan_chains($design) {
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "$scan_in drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set seen [dict create]
    while {![net_reaches_port $net $scan_out]} {
      set next {}
      foreach load [net_loads $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {[llength $next] != 1} {
        lappend faults "chain $scan_in breaks after $length flops ([llength $next] scan inputs follow)"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $seen [$inst getName]]} {
        lappend faults "chain $scan_in loops at [$inst getName]"
        break
      }
      dict set seen [$inst getName] 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $scan_in ends at [$inst getName], whose Q is open"
        break
      }
    }
    incr visited $length
    puts "     chain $scan_in -> $scan_out ($clock): $length flops"
  }
  if {$visited != $scan_flops} {
    lappend faults "the chains hold $visited of $scan_flops scan flops"
  }
  verdict scan_chains $faults "[expr {[llength $scan_chains($design)] / 3}] chains hold all $scan_flops scan flops"
}

# pin sides
proc check_pin_sides {table extra} {
  upvar 1 $table pins
  set faults {}
  set count 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set want [expected_side $name pins]
    set have [pin_side $bterm]
    incr count
    if {$want eq ""} {
      lappend faults "$name has no edge in the table"
    } elseif {$have ne $want} {
      lappend faults "$name lies on $have, not $want"
    }
  }
  return [list $faults $count]
}

if {$level eq "xtc_partition"} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend masters [$master getName] $inst
    }
  }

  # utilization, from the cells of the floorplan stage (the synthesized
  # netlist after the scan swap) and the SRAMs, over the outline
  set handle [open $::env(FLOORPLAN_DEF)]
  set text [read $handle]
  close $handle
  set start [string first "\nCOMPONENTS" $text]
  set finish [string first "\nEND COMPONENTS" $text]
  set synthesized 0.0
  foreach {match master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $finish]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      verdict utilization [list "$master_name of the floorplan is in no LEF"] ""
      continue
    }
    set synthesized [expr {$synthesized + [master_area $master]}]
  }
  set placed 0.0
  foreach inst [$block getInsts] {
    set placed [expr {$placed + [master_area [$inst getMaster]]}]
  }
  set outline [polygon_area $die_points]
  set utilization [expr {$synthesized / $outline}]
  set faults {}
  # Once the outline is frozen it must be exactly that of release 1.0, whose
  # netlist set it at the target utilization. A later netlist may then fill
  # it less, never more than the tolerance allows.
  if {[info exists partition_frozen_outline]} {
    lassign $partition_frozen_outline frozen_width frozen_height
    if {abs($die_ux - $die_lx - $frozen_width) > 0.001 || abs($die_uy - $die_ly - $frozen_height) > 0.001} {
      lappend faults [format "outline %.2f x %.2f um, frozen at %.2f x %.2f um" \
        [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $frozen_width $frozen_height]
    }
    if {$utilization > $partition_utilization + $partition_utilization_tolerance} {
      lappend faults [format "%.1f%% of the frozen outline, above %.0f%% and its %.0f points" \
        [expr {100 * $utilization}] [expr {100 * $partition_utilization}] [expr {100 * $partition_utilization_tolerance}]]
    }
  } elseif {abs($utilization - $partition_utilization) > $partition_utilization_tolerance} {
    lappend faults [format "%.1f%% of the outline, target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $partition_utilization}] [expr {100 * $partition_utilization_tolerance}]]
  }
  if {[llength $die_points] != 4} {
    lappend faults "the outline is no rectangle"
  }
  verdict utilization $faults [format "%.1f%% of %.2f x %.2f um from the synthesized area, %.1f%% placed" \
    [expr {100 * $utilization}] [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {100 * $placed / $outline}]]

  # SRAMs
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [expr {[dict exists $masters $sram_bank_master] ? [dict get $masters $sram_bank_master] : {}}]]
  set coefs [expr {[dict exists $masters $sram_coef_master] ? [dict get $masters $sram_coef_master] : {}}]
  set faults {}
  if {[llength $banks] != 2 || [llength $coefs] != 1} {
    lappend faults "expected two $sram_bank_master and one $sram_coef_master"
  } else {
    lassign $banks bank0 bank1
    set coef [lindex $coefs 0]
    foreach {inst orient side edge} [list $bank0 R0 south north $coef R0 south north $bank1 MX north south] {
      set name [$inst getName]
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      if {[$inst getOrient] ne $orient} {
        lappend faults "$name is [$inst getOrient], not $orient"
      }
      set pins [macro_pin_side $inst]
      if {$pins ne $side} {
        lappend faults "$name has its pins on the $pins side, not $side"
      }
      if {$edge eq "north" && $y2 < $core_uy - $row_height} {
        lappend faults "$name is not against the north edge"
      }
      if {$edge eq "south" && ($y1 > $core_ly + $row_height || $x2 < $core_ux - 2 * $site_width)} {
        lappend faults "$name is not at the east end of the south edge"
      }
    }
  }
  verdict sram_placement $faults "bank 0 and the coefficient SRAM north (R0, pins south), bank 1 southeast (MX, pins north)"

  # keep-outs
  set faults {}
  set keepouts {}
  foreach inst [concat $banks $coefs] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend keepouts [list [$inst getName] \
      [list [expr {max($core_lx, $x1 - $sram_halo)}] [expr {max($core_ly, $y1 - $sram_halo)}] \
        [expr {min($core_ux, $x2 + $sram_halo)}] [expr {min($core_uy, $y2 + $sram_halo)}]]]
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [box_um [$blockage getBBox]]
    foreach keepout $keepouts {
      lassign $keepout name region
      lassign $region rx1 ry1 rx2 ry2
      lassign $area bx1 by1 bx2 by2
      if {$bx1 <= $rx1 + 0.01 && $by1 <= $ry1 + 0.01 && $bx2 >= $rx2 - 0.01 && $by2 >= $ry2 - 0.01} {
        incr blocked
      }
    }
  }
  if {$blocked < [llength $keepouts]} {
    lappend faults "[expr {[llength $keepouts] - $blocked}] SRAMs lack a placement blockage over their halo"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      lassign $keepout name region
      if {[overlaps $area $region]} {
        lappend intruders "[$inst getName] lies in the halo of $name"
      }
    }
  }
  # Global placement is not legal yet, so cells that overlap a halo's edge
  # are only counted there, and judged once the cells are legalised.
  if {$placement eq "global"} {
    puts "     note: [llength $intruders] cells of the global placement overlap a halo"
    verdict keepouts $faults "each halo of $sram_halo um blocked, cells judged after legalisation"
  } else {
    verdict keepouts [concat $faults $intruders] "no cell within $sram_halo um of an SRAM, each halo blocked"
  }

  # pins
  lassign [check_pin_sides partition_pins {}] faults count
  if {[llength $banks] == 2} {
    lassign [box_um [[lindex $banks 1] getBBox]] bank1_x1
    foreach bterm [signal_bterms] {
      if {[pin_side $bterm] eq "south"} {
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2
        if {$x2 > $bank1_x1 - $sram_halo} {
          lappend faults "[$bterm getName] lies under the south SRAM"
        }
      }
    }
  }
  verdict pin_sides $faults "$count pins on their edges, none north or under the south SRAM"

  # layers
  set faults {}
  set top_index [[[$db getTech] findLayer $partition_top_layer] getRoutingLevel]
  if {$partition_top_layer ne "Metal5" || [lindex [split $partition_signal_layers -] end] ne "Metal5"} {
    lappend faults "the flow's top signal layer is $partition_top_layer"
  }
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
          lappend faults "[$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net_name $supply_nets {
    set bterm [$block findBTerm $net_name]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $layers] ne $strap_layer} {
      lappend faults "$net_name pins are on [lsort -unique $layers], not $strap_layer alone"
    }
  }
  verdict routing_layers $faults "signals up to $partition_top_layer, supply pins on $strap_layer"

  check_scan xtc_partition
}

if {$level eq "sorrento_xtc"} {
  set faults {}
  foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    set part($name) [box_um [$inst getBBox]]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is [$inst getOrient]"
    }
  }
  verdict partition_orientation $faults "all four partitions in R0"

  if {[llength $faults] == 0} {
    lassign $part(u_part0) p0x1 p0y1 p0x2 p0y2
    lassign $part(u_part1) p1x1 p1y1 p1x2 p1y2
    lassign $part(u_part2) p2x1 p2y1 p2x2 p2y2
    lassign $part(u_part3) p3x1 p3y1 p3x2 p3y2

    # arrangement and channels
    set faults {}
    if {!($p0y1 > $p1y2 && abs($p0x1 - $p1x1) < 0.01)} {
      lappend faults "u_part0 is not north of u_part1"
    }
    if {!(abs($p1y1 - $p2y1) < 0.01 && abs($p2y1 - $p3y1) < 0.01 && $p1x2 < $p2x1 && $p2x2 < $p3x1)} {
      lappend faults "u_part1, u_part2 and u_part3 are not one row from west to east"
    }
    set channels [dict create c01 [expr {$p0y1 - $p1y2}] c12 [expr {$p2x1 - $p1x2}] c23 [expr {$p3x1 - $p2x2}]]
    dict for {name gap} $channels {
      if {$gap <= 0 || $gap > $channel_max + 0.001} {
        lappend faults [format "%s is %.2f um wide" $name $gap]
      }
    }
    verdict channels $faults [format "c01 %.2f, c12 %.2f, c23 %.2f um, at most %.0f" \
      [dict get $channels c01] [dict get $channels c12] [dict get $channels c23] $channel_max]

    # outline and notch
    set faults {}
    set width [expr {$die_ux - $die_lx}]
    set height [expr {$die_uy - $die_ly}]
    set points $die_points
    set notch_x [expr {2 * $width / 3}]
    set notch_y [expr {$height / 2}]
    set expected [list [list 0 0] [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] \
      [list $notch_x $height] [list 0 $height]]
    if {[llength $points] != 6} {
      lappend faults "the outline has [llength $points] corners, not six"
    } else {
      foreach corner $expected {
        set found 0
        foreach point $points {
          if {abs([lindex $point 0] - [lindex $corner 0]) < 0.02 && abs([lindex $point 1] - [lindex $corner 1]) < 0.02} {
            set found 1
          }
        }
        if {!$found} {
          lappend faults "no outline corner at $corner (a notch of W/3 by H/2 in the northeast)"
        }
      }
    }
    if {$notch_x < $p3x1 - 0.01} {
      lappend faults [format "the notch starts at x %.2f, west of c23's east side at %.2f" $notch_x $p3x1]
    }
    if {$notch_y < $p3y2 - 0.01 || $notch_y < $p1y2 - 0.01} {
      lappend faults "H/2 is less than the south strip plus a partition"
    }
    if {$notch_x <= $p0x2} {
      lappend faults "no top region east of u_part0"
    }
    set west [expr {$p1x1 - $die_lx}]
    set south [expr {$p1y1 - $die_ly}]
    if {$west < $west_strip - 0.01 || $south < $south_strip - 0.01} {
      lappend faults [format "west strip %.2f or south strip %.2f is narrower than planned" $west $south]
    }
    verdict outline $faults [format "%.2f x %.2f um L, notch from x %.2f y %.2f, c23 east side at %.2f" \
      $width $height $notch_x $notch_y $p3x1]

    # keep-outs: top cells stay clear of the partitions and inside the L
    set faults {}
    set blocked 0
    foreach name $partition_instances {
      lassign $part($name) x1 y1 x2 y2
      foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
        if {$bx1 <= $x1 + 0.01 && $by1 <= $y1 + 0.01 && $bx2 >= $x2 - 0.01 && $by2 >= $y2 - 0.01} {
          incr blocked
          break
        }
      }
    }
    if {$blocked < 4} {
      lappend faults "[expr {4 - $blocked}] partitions lack a placement blockage"
    }
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      incr cells
      set area [box_um [$inst getBBox]]
      foreach name $partition_instances {
        lassign $part($name) x1 y1 x2 y2
        if {[overlaps $area [list [expr {$x1 - $partition_halo}] [expr {$y1 - $partition_halo}] \
                               [expr {$x2 + $partition_halo}] [expr {$y2 + $partition_halo}]]]} {
          lappend faults "[$inst getName] lies on or beside $name"
        }
      }
      if {[overlaps $area [list $notch_x $notch_y $width $height]]} {
        lappend faults "[$inst getName] lies in the notch"
      }
    }
    verdict keepouts $faults "$cells top cells in the strips, channels and top region"

    # pins
    set faults {}
    set count 0
    foreach bterm [signal_bterms] {
      set name [$bterm getName]
      incr count
      lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set want [expected_side $name top_pins]
      switch $want {
        west { set ok [expr {$x1 <= 0.01}] }
        south { set ok [expr {$y1 <= 0.01}] }
        north { set ok [expr {$y2 >= $height - 0.01 && $x < $notch_x}] }
        ring { set ok [expr {$y2 >= $height - 0.01 && $x > $p0x2 && $x < $notch_x}] }
        notch {
          # the router counts the notch as an obstruction, so a notch pin
          # stands the Metal3 spacing inside the edge
          set ok [expr {(abs($x2 - ($notch_x - $notch_pin_inset)) < 0.02 && $y > $notch_y)
                        || (abs($y2 - ($notch_y - $notch_pin_inset)) < 0.02 && $x > $notch_x)}]
        }
        default { set ok 0 }
      }
      if {!$ok} {
        lappend faults [format "%s at (%.2f %.2f) is not on its edge (%s)" $name $x $y $want]
      }
    }
    verdict pin_sides $faults "$count pins: corr_ west, det_ south, strobe_ $notch_pin_inset um inside a notch edge, ring_ north over the top region, clocks, resets and scan north"

    # grid: straps continue the partitions' straps, and every upright strip or
    # channel has a strap of each net along it
    set faults {}
    set shapes {}
    foreach net_name $supply_nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        lappend faults "no $net_name net"
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend shapes [list $net_name [[$wire getTechLayer] getName] {*}[box_um $wire]]
          }
        }
      }
    }
    set partition_master [$db findMaster xtc_partition]
    set joined 0
    set columns 0
    foreach mterm [$partition_master getMTerms] {
      set net_name [$mterm getName]
      if {$net_name ni $supply_nets} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $strap_layer || [$box yMax] - [$box yMin] != [$partition_master getHeight]} {
            continue
          }
          # edges that face c01, the south strip or the top region
          foreach {name edge} {u_part0 south u_part1 south u_part1 north u_part2 south u_part2 north u_part3 south} {
            lassign $part($name) x1 y1 x2 y2
            set left [expr {$x1 + [um [$box xMin]]}]
            set right [expr {$x1 + [um [$box xMax]]}]
            set y [expr {$edge eq "south" ? $y1 : $y2}]
            incr columns
            foreach shape $shapes {
              lassign $shape net layer sx1 sy1 sx2 sy2
              if {$net eq $net_name && $layer eq $strap_layer && abs($sx1 - $left) < 0.01 && abs($sx2 - $right) < 0.01
                    && (($edge eq "south" && abs($sy2 - $y) < 0.01) || ($edge eq "north" && abs($sy1 - $y) < 0.01))} {
                incr joined
                break
              }
            }
          }
        }
      }
    }
    if {$joined < $columns} {
      lappend faults "[expr {$columns - $joined}] of $columns partition strap ends meet no top strap"
    }
    set upright [list \
      west_strip 0 $p1x1 0 $height \
      c12 $p1x2 $p2x1 $p1y1 $notch_y \
      c23 $p2x2 $p3x1 $p1y1 $notch_y \
      east_strip $p3x2 $width 0 $notch_y]
    foreach {name x1 x2 y1 y2} $upright {
      foreach net_name $supply_nets {
        set found 0
        foreach shape $shapes {
          lassign $shape net layer sx1 sy1 sx2 sy2
          if {$net eq $net_name && $layer eq $strap_layer && $sx1 >= $x1 && $sx2 <= $x2 && $sy1 <= $y1 + 10 && $sy2 >= $y2 - 10} {
            set found 1
            break
          }
        }
        if {!$found} {
          lappend faults "no $net_name strap runs along $name"
        }
      }
    }
    set mesh 0
    foreach shape $shapes {
      if {[lindex $shape 1] eq $mesh_layer} {
        incr mesh
      }
    }
    if {$mesh == 0} {
      lappend faults "no $mesh_layer straps join the grid"
    }
    verdict supply_grid $faults "$joined strap ends continued across c01, the south strip and the top region, a strap of each net along the west strip, c12, c23 and the east strip, $mesh $mesh_layer shapes"

    # layers: signals may use TopMetal1, and no top wire may cross a partition
    set faults {}
    if {$top_top_layer ne "TopMetal1" || [lindex [split $top_signal_layers -] end] ne "TopMetal1"} {
      lappend faults "the flow's top signal layer is $top_top_layer"
    }
    set partition_master [$db findMaster xtc_partition]
    set covered {}
    foreach obstruction [$partition_master getObstructions] {
      if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 \
            && [$obstruction xMax] >= [$partition_master getWidth] && [$obstruction yMax] >= [$partition_master getHeight]} {
        lappend covered [[$obstruction getTechLayer] getName]
      }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {$layer ni $covered} {
        lappend faults "the partition's abstract leaves $layer open to the top's wires"
      }
    }
    verdict routing_layers $faults "signals up to $top_top_layer outside the partitions, which block Metal1 to TopMetal1"
  }

  check_scan sorrento_xtc
}

puts "floorplan check $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
