# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# The partitions' TopMetal1 supply pins give the pitch and the x of the
# first VDD strap; the top's straps take the same columns so that they
# continue the partitions' straps across c01, the south strip and the top
# region.
set pin_columns(VDD) {}
set pin_columns(VSS) {}
foreach mterm [$partition_master getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $strap_layer && [$box dy] == [$partition_master getHeight]} {
        lappend pin_columns($net) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set pin_columns(VDD) [lsort -real -unique $pin_columns(VDD)]
set pin_columns(VSS) [lsort -real -unique $pin_columns(VSS)]
if {[llength $pin_columns(VDD)] < 2 || [llength $pin_columns(VSS)] < 1} {
  flow_fail "the partition has no TopMetal1 supply straps"
}
set top_strap_pitch [expr {[lindex $pin_columns(VDD) 1] - [lindex $pin_columns(VDD) 0]}]
set top_strap_offset [expr {fmod($west + [lindex $pin_columns(VDD) 0] - $margin_x, $top_strap_pitch)}]
set top_strap_spacing [expr {[lindex $pin_columns(VSS) 0] - [lindex $pin_columns(VDD) 0] - $strap_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -spacing $top_strap_spacing -starts_with POWER

# The west strip, c12, c23 and the east strip run upright beside the
# partitions, so each gets a pair of its own. Where a member of a pair would
# crowd a continued strap of its net, the grid builder keeps only the
# continued one.
set pair_span [expr {2 * $channel_pair_width + $channel_pair_gap}]
foreach {name centre} [list \
    west_strip [expr {$west / 2}] \
    c12 [expr {$west + $partition_width + $channel_width / 2}] \
    c23 [expr {$west + $step + $partition_width + $channel_width / 2}] \
    east_strip [expr {$part_x(u_part3) + $partition_width + $east_strip / 2}]] {
  add_pdn_stripe -grid core -layer $strap_layer -width $channel_pair_width \
    -spacing $channel_pair_gap -offset [expr {$centre - $margin_x - $pair_span / 2 + $channel_pair_width / 2}] \
    -pitch $width -number_of_straps 1 -starts_with POWER
}
add_pdn_stripe -grid core -layer $mesh_layer -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -spacing $mesh_spacing
add_pdn_connect -grid core -layers [list Metal1 $mesh_layer]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns 1
add_pdn_connect -grid core -layers [list $mesh_layer $strap_layer]

pdngen -failed_via_report [report_file grid_failed_vias.rpt]

# The grid builder stops the straps short of the partitions' obstructions,
# so each strap that meets a partition's supply strap end to end is carried
# on up to the partition's edge, where the two abut.
set reach [ord::microns_to_dbu 10.0]
set joins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    foreach x $pin_columns($net_name) {
      lappend columns [list [expr {[$box xMin] + [ord::microns_to_dbu $x]}] [$box yMin] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      foreach column $columns {
        lassign $column x bottom top
        if {abs($centre - $x) > 1} {
          continue
        }
        if {[$wire yMax] < $bottom && $bottom - [$wire yMax] <= $reach} {
          odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [$wire yMax] [$wire xMax] $bottom STRIPE
          incr joins
        } elseif {[$wire yMin] > $top && [$wire yMin] - $top <= $reach} {
          odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] $top [$wire xMax] [$wire yMin] STRIPE
          incr joins
        }
      }
    }
  }
}
puts "grid: $joins straps carried to the partitions' edges"
