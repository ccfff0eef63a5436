set core_period 7.5
set ring_period 40.0

# test controls
if {[info exists hold_test_inputs] && $hold_test_inputs} {
  # Functional sign-off holds scan_en and test_mode low, as in operation,
  # and so does every repair of the flow. The timing views of a level are
  # written without the variable, so that a level above can time either
  # mode through them.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] sorrento_xtc.sdc]
