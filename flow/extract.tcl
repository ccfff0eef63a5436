source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# The router's own extraction gives some 4% more capacitance than
# OpenROAD's on the same wires, and the wire settings leave its vias at
# 0.002 ohm against the technology LEF's 20. The corners' parasitics are
# therefore extracted here by OpenROAD from the DEF, as the sign-off
# extracts them. The rules hold one nominal model, so the slow and fast
# files scale every capacitance by the spread of the kit's max and min
# rule sets.
set capacitance_spread {slow 1.12 typ 1 fast 0.88}

read_kit "" [env_or BLOCKS ""]
read_def $::env(DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules

set nominal $::env(SPEF_STEM).nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
file delete $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  flow_fail "$nominal has no capacitance unit of 1 pF"
}
foreach corner $view_corners {
  set handle [open $::env(SPEF_STEM).$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $corner] PF"] $text]
  close $handle
}
