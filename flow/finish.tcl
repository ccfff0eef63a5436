source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path [env_or FINAL_FROM 5_2_route] odb]
set_wire_values
set_routing_layers -signal [signal_layers $design]
report_area 6_final

# fill
filler_placement -prefix FILLER_ $fill_cells
global_connect

# checks
check_placement -verbose -report_file_name [report_file 6_final_placement.rpt]
check_macros
check_supply placed
check_scan_chains $design
set antennas [check_antennas -report_file [report_file 6_final_antenna.rpt]]
detailed_route -check_only -output_drc [report_file 6_final_drc.rpt]
lassign [count_markers [report_file 6_final_drc.rpt]] markers outline_markers

# results
# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
save_stage 6_final
write_verilog [stage_path 6_final v]

# GDS merge inputs
# The merge reads these arguments from a file, so that the kit's paths are
# named only in the settings.
set arguments [list --def [stage_path 6_final def] --top $design \
  --map $platform_dir/sg13g2.map --out [stage_path 6_final gds] \
  --allow-empty $gds_allow_empty --lef $tech_lef --lef $cell_lef \
  --gds $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend arguments --lef $kit_root/sg13g2_sram/lef/$master.lef --gds $kit_root/sg13g2_sram/gds/$master.gds
}
foreach {lef lib} [env_or BLOCKS ""] {
  lappend arguments --lef $lef
}
foreach block [env_or BLOCK_GDS ""] {
  lassign [split $block =] name gds
  if {![file exists $gds]} {
    flow_fail "the layout of block $name is missing ($gds)"
  }
  lappend arguments --block $name=$gds
}
set handle [open [stage_path 6_final gds_args] w]
foreach {option value} $arguments {
  puts $handle "$option\n$value"
}
close $handle

# parasitics
# The router's extraction serves only this stage's report. The corners'
# files are extracted from the DEF afterwards (flow/extract.tcl).
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_path 6_final_report spef]
set estimate {}
foreach corner $route_corners {
  lappend estimate "read_spef -corner $corner [stage_path 6_final_report spef]"
}
read_constraints_after_tree $::env(SDC) [join $estimate "; "]
write_sdc [stage_path 6_final sdc]

report_corners 6_final
report_line 6_final checks \
  "drc $markers drc_outline $outline_markers antennas $antennas sram_hold_ws [sram_hold_slack]"
if {$markers > 0 || $antennas > 0} {
  flow_fail "$markers router markers and $antennas antenna violations remain"
}
