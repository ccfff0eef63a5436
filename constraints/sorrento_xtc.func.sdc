set core_period 7.5
set ring_period 40.0

# test controls
if {[info exists hold_test_inputs] && $hold_test_inputs} {
  # Functional sign-off holds scan_en and test_mode low, as in operation.
  # The flow reads this file without the variable and leaves both free, so
  # that shift paths and the reset bypass are timed and repaired as well.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] sorrento_xtc.sdc]
