source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
set stage $::env(STAGE)
set_thread_count [env_or THREADS 8]
read_corners $route_corners [env_or BLOCKS ""]
read_db $::env(ECO_FROM)
set_wire_values
set_routing_layers -signal [signal_layers $design]
set block [ord::get_db_block]

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "eco: [$inst getName]/$pin is not connected"
  }
  return [[$iterm getNet] getName]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    flow_fail "eco: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    flow_fail "eco: [$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
}

# the hold gate of the long-shot flag
# The shot control's adapt_current register loads through an inverter from
# an a22oi that selects the armed flag on start_event and keeps its own
# value on the inverse of start_event (its B2 input). The change keeps the
# value only while long_event is low too, so B2 takes
# nor(start_event, long_event) from a spare. Each cell is found from the
# register and checked, so that a changed base layout stops the stage.
set flag_net [net_of u_shot_ctrl.adapt_current]
set start_net [net_of u_shot_ctrl.start_event]
set long_net [net_of u_shot_ctrl.long_event]
set flag_register [driver_of $flag_net]
set flag_inverter [driver_of [[$flag_register findITerm D] getNet]]
expect_master $flag_inverter sg13g2_inv_1
set flag_select [driver_of [[$flag_inverter findITerm A] getNet]]
expect_master $flag_select sg13g2_a22oi_1
foreach {pin name} {A1 u_shot_ctrl.start_event A2 u_shot_ctrl.adapt_armed B1 u_shot_ctrl.adapt_current} {
  if {[pin_net $flag_select $pin] ne $name} {
    flow_fail "eco: [$flag_select getName]/$pin is on [pin_net $flag_select $pin], not on $name"
  }
}
set keep_net [$block findNet [pin_net $flag_select B2]]
set keep_driver [driver_of $keep_net]
expect_master $keep_driver sg13g2_inv_1
if {[pin_net $keep_driver A] ne "u_shot_ctrl.start_event"} {
  flow_fail "eco: [$keep_net getName] is no inverse of start_event"
}
puts "eco: flag register [$flag_register getName], select [$flag_select getName], keep net [$keep_net getName]"

# spare
# Of the free nor2 spares in the group, the one whose inputs hang on the
# fewest tie nets and then the nearest to the select gate, so that the
# fewest nets are rerouted.
set spare_group [env_or ECO_SPARE_GROUP commit]
set spare_master sg13g2_nor2_1
lassign [[$flag_select getBBox] xMin] select_x
set select_y [[$flag_select getBBox] yMin]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}${spare_group}_* [$inst getName]] || [[$inst getMaster] getName] ne $spare_master} {
    continue
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  set ties [lsort -unique [list [pin_net $inst A] [pin_net $inst B]]]
  foreach tie $ties {
    set tie_driver [driver_of [$block findNet $tie]]
    if {[[$tie_driver getMaster] getName] ne "sg13g2_tielo" && [[$tie_driver getMaster] getName] ne "sg13g2_tiehi"} {
      flow_fail "eco: spare [$inst getName] has an input on $tie, which no tie cell drives"
    }
  }
  set distance [expr {abs([[$inst getBBox] xMin] - $select_x) + abs([[$inst getBBox] yMin] - $select_y)}]
  lappend candidates [list [llength $ties] $distance [$inst getName] $ties]
}
if {[llength $candidates] == 0} {
  flow_fail "eco: no free $spare_master in spare group $spare_group"
}
lassign [lindex [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] 0] tie_count distance spare_name spare_ties
set spare [$block findInst $spare_name]
puts [format "eco: spare %s at %.1f um from the select gate, inputs on %s" $spare_name \
  [ord::dbu_to_microns $distance] [join $spare_ties ", "]]

# edit
# Spares and their tie nets are kept from repair by dont_touch, which also
# bars the edit, so they take it again once the spare is wired.
global_route -start_incremental
$spare setDoNotTouch 0
foreach tie $spare_ties {
  [$block findNet $tie] setDoNotTouch 0
}
set hold_net [odb::dbNet_create $block eco1_adapt_keep]
$hold_net setSigType SIGNAL
foreach {pin net} [list A $start_net B $long_net] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
[$spare findITerm Y] connect $hold_net
$spare setDoNotTouch 1
foreach tie $spare_ties {
  [$block findNet $tie] setDoNotTouch 1
}
set select_pin [$flag_select findITerm B2]
$select_pin disconnect
$select_pin connect $hold_net
set touched [lsort -unique [concat [list [$start_net getName] [$long_net getName] [$keep_net getName] \
  [$hold_net getName]] $spare_ties]]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# route the touched nets
lassign [split [signal_layers $design] -] bottom_layer top_layer
detailed_route -output_drc [report_file ${stage}_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
global_connect

# checks
check_placement -verbose -report_file_name [report_file ${stage}_placement.rpt]
check_macros
check_supply placed
check_scan_chains $design
set antennas [check_antennas -report_file [report_file ${stage}_antenna.rpt]]
detailed_route -check_only -output_drc [report_file ${stage}_drc.rpt]
lassign [count_markers [report_file ${stage}_drc.rpt]] markers outline_markers

# results
save_stage $stage
write_verilog [stage_path $stage v]
set arguments [list --def [stage_path $stage def] --top $design \
  --map $platform_dir/sg13g2.map --out [stage_path $stage gds] \
  --allow-empty $gds_allow_empty --lef $tech_lef --lef $cell_lef \
  --gds $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend arguments --lef $kit_root/sg13g2_sram/lef/$master.lef --gds $kit_root/sg13g2_sram/gds/$master.gds
}
foreach {lef lib} [env_or BLOCKS ""] {
  lappend arguments --lef $lef
}
foreach block_gds [env_or BLOCK_GDS ""] {
  lassign [split $block_gds =] name gds
  if {![file exists $gds]} {
    flow_fail "the layout of block $name is missing ($gds)"
  }
  lappend arguments --block $name=$gds
}
set handle [open [stage_path $stage gds_args] w]
foreach {option value} $arguments {
  puts $handle "$option\n$value"
}
close $handle
set handle [open [report_file ${stage}_nets.txt] w]
puts $handle [join $touched "\n"]
close $handle
set handle [open [stage_path ${stage}_spares csv] w]
puts $handle "instance,cell,group,pin,net"
foreach pin {A B Y} {
  puts $handle "$spare_name,$spare_master,$spare_group,$pin,[pin_net $spare $pin]"
}
close $handle
report_line $stage checks \
  "drc $markers drc_outline $outline_markers antennas $antennas spare $spare_name nets [llength $touched]"
if {$markers > 0 || $antennas > 0} {
  flow_fail "$markers router markers and $antennas antenna violations remain"
}
