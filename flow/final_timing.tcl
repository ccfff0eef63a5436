source [file join [file dirname [info script]] route_common.tcl]

# Each sign-off mode is timed on the final layout with its committed
# constraints and the extraction of each corner, as the sign-off reads
# them, so that the flow's last figures stand beside the sign-off's.
set design $::env(DESIGN)
set mode $::env(MODE)
read_corners $route_corners [env_or BLOCKS ""]
read_db [stage_path 6_final odb]
set_wire_values
set parasitics {}
foreach corner $route_corners {
  lappend parasitics "read_spef -corner $corner [stage_path 6_final.$corner spef]"
}
read_constraints_after_tree constraints/$design.$mode.sdc [join $parasitics "; "]
# GRADE=standard times the layout at 133.33 MHz, under a name of its own
report_corners 6_final_$mode[expr {$flow_grade eq "fast" ? "" : "_$flow_grade"}]
