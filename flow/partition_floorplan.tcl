source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_kit slow
read_verilog $::env(NETLIST)
link_design xtc_partition
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# outline
lassign [scan_master_area] cell_area sram_area
set outline_area [expr {($cell_area + $sram_area) / $partition_utilization}]
set width [expr {sqrt($outline_area / $partition_aspect)}]
set banks [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_bank_master ? [$inst getName] : [continue]}
}]]
set coefs [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_coef_master ? [$inst getName] : [continue]}
}]
if {[llength $banks] != 2 || [llength $coefs] != 1} {
  flow_fail "expected two $sram_bank_master and one $sram_coef_master, found $banks $coefs"
}
set bank0 [$block findInst [lindex $banks 0]]
set bank1 [$block findInst [lindex $banks 1]]
set coef [$block findInst [lindex $coefs 0]]
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $bank0] bank_width sram_height
lassign [master_size $coef] coef_width
set north_row [expr {$bank_width + $coef_width + 2 * $sram_halo + 2 * $core_margin}]
if {$width < $north_row} {
  set width $north_row
}

# The straps of neighbouring partitions must line up across a channel, so
# the pitch divides the partition width plus one channel and the width is
# rounded up to suit. A pitch on the site grid keeps every copy's pins on the
# top's tracks.
set span [expr {$width + $channel_width}]
set strap_count [expr {max(1, round($span / $strap_pitch_target))}]
set strap_pitch [expr {ceil($span / $strap_count / $site_width) * $site_width}]
set width [expr {$strap_count * $strap_pitch - $channel_width}]
set rows [expr {int(ceil(($outline_area / $width - 2 * $core_margin) / $row_height))}]
set height [expr {$rows * $row_height + 2 * $core_margin}]

# The outline is frozen as release 1.0 sized it at RTL freeze, since the
# chip sees it. A later netlist is placed in it whatever its area.
if {[info exists partition_frozen_outline]} {
  lassign $partition_frozen_outline width height
  set span [expr {$width + $channel_width}]
  set strap_count [expr {max(1, round($span / $strap_pitch_target))}]
  set strap_pitch [expr {$span / $strap_count}]
}
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ux [expr {$core_lx + floor(($width - 2 * $core_lx) / $site_width) * $site_width}]
set core_ly $core_margin
set core_uy [expr {$height - $core_margin}]
puts [format "partition outline %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, strap pitch %.2f um" \
  $width $height $cell_area $sram_area $strap_pitch]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs
# Bank 0 and the coefficient memory stand in R0 against the north edge with
# their pins facing south. Bank 1 is mirrored about x in the southeast corner
# so that its pins face north. Positions snap to sites and rows.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
set north_y [snap [expr {$core_uy - $sram_height}] $core_ly $row_height]
set coef_x [snap [expr {$core_lx + $bank_width + 2 * $sram_halo}] $core_lx $site_width]
set bank1_x [snap [expr {$core_ux - $bank_width}] $core_lx $site_width]
place_macro -macro_name [$bank0 getName] -location [list $core_lx $north_y] -orientation R0 -exact
place_macro -macro_name [$coef getName] -location [list $coef_x $north_y] -orientation R0 -exact
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $core_ly] -orientation MX -exact
foreach inst [list $bank0 $coef $bank1] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set region [list \
    [expr {max($core_lx, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}] \
    [expr {max($core_ly, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}] \
    [expr {min($core_ux, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}] \
    [expr {min($core_uy, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]]
  create_blockage -region $region

  # The SRAM pins all lie on one edge, and the global route ran a track
  # short in front of them, so the cells there stand less densely.
  lassign $region x1 y1 x2 y2
  if {[$inst getOrient] eq "MX"} {
    set band [list $x1 $y2 $x2 [expr {$y2 + $sram_pin_band}]]
  } else {
    set band [list $x1 [expr {$y1 - $sram_pin_band}] $x2 $y1]
  }
  create_blockage -region $band -max_density $sram_pin_band_density
}

# rows
# The kit has no tap or end cap cells, so this step only cuts the rows
# under the SRAMs and their halos.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
# The pins stand where release 1.0 placed them, since the pin placer moved
# 143 of them once the density bands in front of the SRAMs were added. The
# file is written from that release's layout (make frozen-pins).
source [file join [file dirname [info script]] xtc_partition_pins.tcl]

# scan
scan_swap

# grid
source [file join [file dirname [info script]] partition_grid.tcl]

report_area 1_floorplan
save_stage 1_floorplan
