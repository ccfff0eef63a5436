lassign $argv level out_dir
set overrides [lrange $argv 2 end]
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : ""}]
set block_lib [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : ""}]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries, cells first since the first Liberty sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
if {$level eq "sorrento_xtc" && $block_lib ne ""} {
  read_liberty $block_lib
  read_lef $block_lef
}

# cells
# Every clock gate is the wrapper's scan-enabled one, so the gate without a
# test enable is barred, and so are the scan flops, which the layout swaps
# in after the floorplan. The pad cells are never read.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources
# The top keeps the partition as a black box with the ports of its RTL
# until the partition's views are given.
set files [lsort [glob rtl/common/*.v]]
set options {}
if {$level eq "xtc_partition" || $block_lib eq ""} {
  lappend files {*}[lsort [glob rtl/partition/*.v]]
}
if {$level eq "sorrento_xtc"} {
  lappend files {*}[lsort [glob rtl/top/*.v]]
  if {$block_lib eq ""} {
    lappend options -blackbox xtc_partition
  }
}
foreach override $overrides {
  lappend options -parameter $override
}
read_rtl -top $level {*}$options {*}$files

# registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off checks of the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
# Synthesis targets the fast grade's core clock, at which the layout closes.
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "fast"}]
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/timing.txt
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv

# The SDC is copied with its common part in line, so that the flow can
# read and filter one file wherever it lies.
proc inline_sdc {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend lines [inline_sdc [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}
set handle [open $out_dir/$level.sdc w]
puts -nonewline $handle [inline_sdc constraints/$level.func.sdc]
close $handle

# counts for the run record; buffers and ties are left out of the logic
# cells, since placement makes them anew
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 cell_area_um2 0.0 macro_area_um2 0.0]
set handle [open $out_dir/cells.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> count area cell] || $cell eq "cells"} {
    continue
  }
  if {[string match RM_IHPSG13_* $cell] || $cell eq "xtc_partition"} {
    dict incr counts macros $count
    dict set counts macro_area_um2 [expr {[dict get $counts macro_area_um2] + $area}]
    continue
  }
  dict incr counts cells $count
  dict set counts cell_area_um2 [expr {[dict get $counts cell_area_um2] + $area}]
  switch -glob $cell {
    sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $count }
    sg13g2_tie* { dict incr counts ties $count }
    sg13g2_*gcp_* { dict incr counts clock_gates $count }
    sg13g2_dfr* - sg13g2_sdf* - sg13g2_dl* { dict incr counts registers $count }
  }
}
close $handle
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $handle [format "%-15s %s" $name [expr {[string is integer $value] ? $value : [format %.0f $value]}]]
}
close $handle
