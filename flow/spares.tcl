source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_kit slow [env_or BLOCKS ""]
read_db [stage_path 2_place_global odb]
read_constraints $::env(SDC)
set_wire_values
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# centre of the cells whose names match
proc cells_centre {patterns} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    flow_fail "spare site: no cell matches $patterns"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

proc inside_macro {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# sites
# Each site is a group name, the clock of its flops, its mix and its
# centre. Control sites come from the cells of the logic that a late fix is
# most likely to touch.
# A site nearer than a third of the grid clearance to an earlier one on the
# same clock adds nothing, because the two blocks' cells are interleaved.
set sites {}
set merge [ord::microns_to_dbu [expr {$spare_grid_clearance / 3}]]
foreach {group clock patterns} $spare_sites($design) {
  lassign [cells_centre $patterns] x y count
  set near ""
  foreach site $sites {
    lassign $site other_group other_clock other_mix other_x other_y
    if {$other_clock eq $clock && hypot($x - $other_x, $y - $other_y) < $merge} {
      set near $other_group
    }
  }
  if {[info exists spare_groups($design)]} {
    set near [expr {$group in $spare_groups($design) ? "" : "the fixed list"}]
  }
  if {$near ne ""} {
    puts "spare site $group: centre of $count cells, served by $near"
    continue
  }
  lappend sites [list $group $clock [expr {$design eq "xtc_partition" ? "logic" : "control"}] $x $y]
  puts "spare site $group: centre of $count cells"
}

# partition grid
# The rest of the core gets a coarse grid, so that no logic stands far from
# a group. A grid point inside a macro's halo or near a control site is
# dropped.
lassign $spare_grid($design) columns rows
set halo [ord::microns_to_dbu $sram_halo]
set clearance [ord::microns_to_dbu $spare_grid_clearance]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
    set y [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $rows)}]
    if {[inside_macro $x $y $halo]} {
      puts "spare grid $column,$row: inside a macro's halo, dropped"
      continue
    }
    set near ""
    foreach site $sites {
      lassign $site other_group other_clock other_mix other_x other_y
      if {hypot($x - $other_x, $y - $other_y) < $clearance} {
        set near $other_group
      }
    }
    if {[info exists spare_groups($design)]} {
      set near [expr {"grid$column$row" in $spare_groups($design) ? "" : "the fixed list"}]
    }
    if {$near ne ""} {
      puts "spare grid $column,$row: not in $near, dropped"
      continue
    }
    lappend sites [list grid$column$row clk logic $x $y]
  }
}

# top stations
# The channels and strips follow from the partitions' outlines. A channel's
# station group stands at the centre of the exchange registers in it, the
# strips' groups where the buses turn or branch.
if {$design ne "xtc_partition"} {
  foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    set part($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $part(u_part0) p0_x0 p0_y0 p0_x1 p0_y1
  lassign $part(u_part1) p1_x0 p1_y0 p1_x1 p1_y1
  lassign $part(u_part2) p2_x0 p2_y0 p2_x1 p2_y1
  lassign $part(u_part3) p3_x0 p3_y0 p3_x1 p3_y1
  set west_x [expr {([$core xMin] + $p1_x0) / 2}]
  set south_y [expr {([$core yMin] + $p1_y0) / 2}]
  set c12_x [expr {($p1_x1 + $p2_x0) / 2}]
  set c23_x [expr {($p2_x1 + $p3_x0) / 2}]
  set channels [list \
    c01 [list $p1_x0 $p1_y1 $p1_x1 $p0_y0] \
    c12 [list $p1_x1 $p1_y0 $p2_x0 $p1_y1] \
    c23 [list $p2_x1 $p2_y0 $p3_x0 $p2_y1]]
  foreach {channel box} $channels {
    lassign $box x0 y0 x1 y1
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
      if {![string match u_exchange.* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      flow_fail "spare station $channel: no exchange register in the channel"
    }
    lappend sites [list $channel clk station [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    puts "spare station $channel: centre of $count exchange registers"
  }
  # The west strip's tracks are fewest at the mouth of c01, so its group
  # stands beside u_part1, where the input bus to u_part2 and u_part3 and
  # the output bus of u_part0 pass.
  lappend sites [list west clk station $west_x [expr {($p1_y0 + $p1_y1) / 2}]]
  lappend sites [list west_corner clk station $west_x $south_y]
  lappend sites [list south_c12 clk station $c12_x $south_y]
  lappend sites [list south_c23 clk station $c23_x $south_y]
  lappend sites [list east clk station [expr {($p3_x1 + [$core xMax]) / 2}] [expr {($p3_y0 + $p3_y1) / 2}]]
  lappend sites [list north clk station [expr {($p0_x0 + $p0_x1) / 2}] [expr {($p0_y1 + [$core yMax]) / 2}]]
}

if {[info exists spare_groups($design)]} {
  set names [lsort [lmap site $sites {lindex $site 0}]]
  if {$names ne [lsort $spare_groups($design)]} {
    flow_fail "spare groups $names differ from the fixed list $spare_groups($design)"
  }
}

# insertion
# Every input is tied, low but for the flops' reset, by tie cells of the
# group that drive at most the kit's fanout limit each. Outputs stay open.
# Gates and ties are dont_touch. Flops are left free, because the tree
# builder must take their clock pins, and they stay off the scan chains.
set row_step [ord::microns_to_dbu $row_height]
set spare_count 0
foreach site $sites {
  lassign $site group clock mix x y
  set clock_net [[$block findBTerm $clock] getNet]
  set members {}
  foreach {master_name count} $spare_mix($mix) {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members $master_name
    }
  }
  set low_pins {}
  set high_pins {}
  set instances {}
  foreach master_name $members {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $spare_prefix${group}_[llength $instances]]
    lappend instances $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { lappend high_pins $iterm }
        default { lappend low_pins $iterm }
      }
    }
  }
  foreach {level pins master_name pin_name} [list lo $low_pins sg13g2_tielo L_LO hi $high_pins sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] $spare_prefix${group}_[llength $instances]]
      lappend instances $tie
      set net [odb::dbNet_create $block $spare_prefix${group}_${level}_$first]
      [$tie findITerm $pin_name] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
    }
  }

  # two rows centred on the site; the legaliser takes them from there
  set width 0
  foreach inst $instances {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2}]
  set start_x [expr {max([$core xMin], $x - $row_width / 2)}]
  set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
  set cursor $start_x
  set line 0
  foreach inst $instances {
    if {$line == 0 && $cursor - $start_x >= $row_width} {
      set line 1
      set cursor $start_x
    }
    $inst setLocation $cursor [expr {$base_y + $line * $row_step}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  incr spare_count [llength $instances]
  puts [format "spare group %s: %d cells at (%.1f, %.1f) um, flops on %s" $group [llength $instances] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
}
global_connect

foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] ne $spare_flop_master} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# list of the spares, before legalisation
set handle [open [stage_path spare_cells csv] w]
puts $handle "instance,cell,x_um,y_um,group"
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(.+)_(\\d+)\$" [$inst getName] -> group index]} {
    lassign [$inst getLocation] x y
    puts $handle [format "%s,%s,%.2f,%.2f,%s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $group]
  }
}
close $handle
puts "spare cells: $spare_count in [llength $sites] groups"

report_area 2_1_spares
save_stage 2_1_spares
