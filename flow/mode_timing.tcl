source [file join [file dirname [info script]] common.tcl]

# Each sign-off mode is timed on its committed constraints, as the sign-off
# reads them. Func holds scan_en and test_mode low there, where the flow's
# own constraints leave them free.
set design $::env(DESIGN)
set mode $::env(MODE)
read_kit slow [env_or BLOCKS ""]
read_db [stage_path 3_place_detail odb]
if {$mode eq "func"} {
  set hold_test_inputs 1
}
read_constraints constraints/$design.$mode.sdc
set_wire_values
estimate_parasitics -placement
report_timing_summary 3_place_detail_$mode
