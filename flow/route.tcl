source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
set_thread_count [env_or THREADS 8]
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path 5_1_global_route odb]
set_wire_values
read_constraints_after_tree $::env(SDC) {estimate_parasitics -placement}
set_routing_layers -signal [signal_layers $design]
set_dont_use $dont_use_cells

# detailed route
lassign [split [signal_layers $design] -] bottom_layer top_layer
detailed_route -output_drc [report_file 5_2_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# antennas
# The router mends what it can itself. Whatever it leaves gets diodes and
# one more pass.
set antennas [check_antennas -report_file [report_file 5_2_route_antenna.rpt]]
if {$antennas > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc [report_file 5_2_route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file [report_file 5_2_route_antenna.rpt]]
}
global_connect

lassign [count_markers [report_file 5_2_route_drc.rpt]] markers outline_markers
report_line 5_2_route route "drc $markers drc_outline $outline_markers antennas $antennas"
report_area 5_2_route
save_stage 5_2_route
