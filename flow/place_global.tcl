source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set design $::env(DESIGN)
read_kit slow [env_or BLOCKS ""]
read_db [stage_path 1_floorplan odb]
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal [expr {$design eq "xtc_partition" ? $partition_signal_layers : $top_signal_layers}]
set_dont_use $dont_use_cells

# placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# scan chains
scan_stitch $design
global_connect

# checks
check_constrained $design
check_macros
check_supply global

# netlist for the equivalence check
write_verilog [stage_path ${design}_place_global v]

estimate_parasitics -placement
report_timing_summary 2_place_global
report_area 2_place_global
save_stage 2_place_global
