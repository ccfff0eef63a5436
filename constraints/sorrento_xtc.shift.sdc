set core_period 40.0
set ring_period 40.0

# test controls
# Scan shift holds the enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset synchronisers out of the reset paths.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sorrento_xtc.sdc]
