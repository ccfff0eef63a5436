lassign $argv netlist job_dir stages
set sources [lrange $argv 3 end]
set top xtc_partition
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$corner.lib
}

# The checker refuses paths through a link and inputs in its own folder,
# so the job lives in the real folder and its inputs one level below.
file mkdir $job_dir
set job_dir [file normalize [exec readlink -f $job_dir]]
file delete -force $job_dir/ref $job_dir/net $job_dir/hints
file mkdir $job_dir/ref $job_dir/net

# reference without the scan outputs
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}
exec gatesyn ref --top $top {*}$library_words --remove-port scan_out \
  --findings $job_dir/ref/findings.txt -o $job_dir/ref/ref.v {*}$sources >@ stdout 2>@ stderr

# netlist copy without the scan outputs
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
  puts stderr "eqcheck_job: no module $top in $netlist"
  exit 1
}
set head [string range $text {*}$header]
regsub {,\s*scan_out\s*\)} $head ")" head
regsub {\(\s*scan_out\s*,} $head "(" head
regsub {,\s*scan_out\s*,} $head "," head
set text [string replace $text {*}$header $head]
if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
  puts stderr "eqcheck_job: $netlist declares no output scan_out"
  exit 1
}
set handle [open $job_dir/net/net.v w]
puts -nonewline $handle $text
close $handle

# hints from synthesis
file copy $stages $job_dir/hints

# job
# Synthesis drops constant and unread registers, so the registers are
# compared after a reset of both domains rather than one to one. With two
# clocks the control rule is off, so glitches and crossings are left to
# the sign-off crossing check.
set quoted [lmap library $libraries { format '%s' $library }]
set handle [open $job_dir/job.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['ref/ref.v', 'ref/ref.v.boxes'\]"
puts $handle "  - \['net/net.v', 'ref/ref.v.boxes'\]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[[join $quoted {, }]\]"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: \['clk', 'ring_clk'\]"
puts $handle "mode: reset"
puts $handle "reset: {rst_n: 0, ring_rst_n: 0}"
puts $handle "reset_cycles: 4"
puts $handle "constants: {scan_en: 0}"
puts $handle "control_rule: off"
puts $handle "hints: \['hints'\]"
puts $handle "threads: [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]"
puts $handle "budget_wall_s: 1800"
puts $handle "report_json: 'report.json'"
puts $handle "log_file: 'eqcheck.log'"
close $handle
puts "eqcheck_job: wrote $job_dir/job.yaml"
