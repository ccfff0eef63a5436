source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_kit slow $::env(BLOCKS)
read_verilog $::env(NETLIST)
link_design sorrento_xtc
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# outline
# Partition origins sit on the site grid in x and on the row grid in y, so
# that every copy's pins meet the top's tracks. The strips are rounded up to
# those grids and c01 down, as it may not exceed the channel limit.
set partition_master [$db findMaster xtc_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc round_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set west [round_up $west_strip $site_width]
set south [round_up $south_strip $row_height]
set channel_c01 [round_down $channel_width $row_height]
set step [expr {$partition_width + $channel_width}]
set part_x(u_part1) $west
set part_y(u_part1) $south
set part_x(u_part0) $west
set part_y(u_part0) [expr {$south + $partition_height + $channel_c01}]
set part_x(u_part2) [expr {$west + $step}]
set part_y(u_part2) $south
set part_x(u_part3) [expr {$west + 2 * $step}]
set part_y(u_part3) $south

# The notch starts at or east of c23's east side (2W/3 at least that x), and
# its floor at H/2 lies no lower than the south strip plus a partition. The
# core keeps one row clear of every edge, notch included, so that no rail
# lies on the die's edge, and the partitions stay inside it.
set margin_x [round_up $top_core_margin $site_width]
set margin_y [round_up $top_core_margin $row_height]
set c23_east [expr {$west + 2 * $step}]
set width [round_up [expr {1.5 * ($c23_east + $margin_x)}] [expr {3 * $site_width}]]
set height [round_up [expr {2 * ($south + $partition_height + $margin_y)}] [expr {2 * $row_height}]]
set notch_x [expr {2 * $width / 3}]
set notch_y [expr {$height / 2}]
set east_strip [expr {$width - $part_x(u_part3) - $partition_width}]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y \
  [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]
puts [format "top outline %.2f x %.2f um, notch from x %.2f and y %.2f, west %.2f, south %.2f, east %.2f, c01 %.2f, c12 and c23 %.2f um" \
  $width $height $notch_x $notch_y $west $south $east_strip $channel_c01 $channel_width]
initialize_floorplan -site $site -die_area $outline -core_area $core

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# partitions
foreach name $partition_instances {
  place_macro -macro_name $name -location [list $part_x($name) $part_y($name)] -orientation R0 -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $partition_halo)}] \
    [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $partition_halo)}] \
    [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $partition_halo)}] \
    [expr {min($height, [ord::dbu_to_microns [$box yMax]] + $partition_halo)}]]
}

# c01 mouth
# The buses of c01 turn into the west strip at its west end, and the global
# route ran short of east-west tracks there once repair buffers of the long
# nets stood in it. That end of the channel is kept free of cells.
set upper [[$block findInst u_part0] getBBox]
set lower [[$block findInst u_part1] getBBox]
set mouth_x [ord::dbu_to_microns [$lower xMin]]
create_blockage -region [list $mouth_x [ord::dbu_to_microns [$lower yMax]] \
  [expr {$mouth_x + $c01_mouth_keepout}] [ord::dbu_to_microns [$upper yMin]]]

# channel ends
# With timing weights the global route still ran a track short just east
# of that keepout, and at the north end of c23, where the buses turn out of
# the channels. Cells stand less densely there.
create_blockage -region [list [expr {$mouth_x + $c01_mouth_keepout}] [ord::dbu_to_microns [$lower yMax]] \
  [expr {$mouth_x + $c01_mouth_keepout + $c01_end_band}] [ord::dbu_to_microns [$upper yMin]]] \
  -max_density $channel_end_density
set part2_box [[$block findInst u_part2] getBBox]
set part3_box [[$block findInst u_part3] getBBox]
create_blockage -region [list [ord::dbu_to_microns [$part2_box xMax]] \
  [expr {[ord::dbu_to_microns [$part2_box yMax]] - $channel_end_band}] \
  [ord::dbu_to_microns [$part3_box xMin]] [ord::dbu_to_microns [$part2_box yMax]]] \
  -max_density $channel_end_density

# south strip under u_part2 and u_part3
# The detector wires drop into the strip's top row there, where the
# readback and coefficient-write buses of u_part3 run east, and that row
# ran a track short. Cells stand less densely in it.
create_blockage -region [list [ord::dbu_to_microns [$part2_box xMin]] \
  [expr {[ord::dbu_to_microns [$part2_box yMin]] - $south_top_band}] \
  [ord::dbu_to_microns [$part3_box xMax]] [ord::dbu_to_microns [$part2_box yMin]]] \
  -max_density $channel_end_density

# rows
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# strips
# The input registers stay in the west strip beside the correlator pins and
# the output registers in the south strip beside the detector pins, since
# their port budgets leave no time for a wire across the die.
set strip_box(west) [list $margin_x $margin_y $west [expr {$height - $margin_y}]]
set strip_box(south) [list $margin_x $margin_y [expr {$width - $margin_x}] $south]
foreach {strip pattern} $strip_registers {
  set region [odb::dbRegion_create $block ${strip}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $strip_box($strip) {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region ${strip}_strip]
  set members 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $group addInst $inst
    incr members
    # the gate that feeds a register alone goes with it, and so does the
    # gate that a register feeds alone (the valid mask behind the input
    # registers), which would otherwise be drawn out towards the partitions
    foreach pin {D Q} {
      set term [$inst findITerm $pin]
      if {$term eq "NULL"} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {$gate eq $inst || [$gate getGroup] ne "NULL" || [[$gate getMaster] isBlock]
              || [$gate findITerm CLK] ne "NULL"} {
          continue
        }
        if {($pin eq "D" && [$iterm isOutputSignal]) || ($pin eq "Q" && [$iterm isInputSignal])} {
          $group addInst $gate
          incr gates
        }
      }
    }
  }
  if {$members == 0} {
    flow_fail "no instance matches $pattern for the $strip strip"
  }
  puts "$strip strip: $members registers and $gates gates"
}

# pins
# Every signal pin stands exactly where release 1.0 placed it, so that the
# chip sees the same pins and pin order from release to release. The file
# is written from that release's routed layout. There, the correlator pins
# of channels 0 and 1 were held beside u_part0, those of channels 2 and 3
# with corr_valid on the upper part of u_part1's height and those of
# channels 4 to 7 on its lower part, so that the bus to u_part2 and u_part3
# runs through the south strip. The detector pins were held to the south
# edge, the clocks, resets and test pins to the north edge above u_part0,
# and the ring pins to the north edge above the top region, and the pin
# placer chose the order. The strobes were placed by hand on the notch's
# west edge, a Metal3 spacing inside it, halfway between two Metal5 mesh
# straps, because the grid builder leaves out a strap that would pass over
# a pin (PDN-0179).
source [file join [file dirname [info script]] sorrento_xtc_pins.tcl]

# scan
scan_swap

# grid
source [file join [file dirname [info script]] top_grid.tcl]

report_area 1_floorplan
save_stage 1_floorplan
