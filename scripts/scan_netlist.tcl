source [file join [file dirname [info script]] .. flow common.tcl]

# The partition's Liberty gives its bus ports, so that the top's instances
# connect by vector as in the partition's own netlist.
read_kit slow [env_or BLOCKS ""]
read_def $::env(DEF)
write_verilog $::env(NETLIST)
