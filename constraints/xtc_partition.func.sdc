# core clock of the grade: the standard grade runs at 133.33 MHz, the fast
# grade at 150 MHz; both keep 3% of the period as setup uncertainty, and
# the crossings are bounded at the grade's core period
if {![info exists grade]} {
  set grade standard
}
switch -- $grade {
  standard {
    set core_period 7.5
    set core_setup_uncertainty 0.225
  }
  fast {
    set core_period 6.666
    set core_setup_uncertainty 0.2
  }
  default {
    error "unknown grade '$grade', expected standard or fast"
  }
}
set crossing_bound $core_period
set ring_period 40.0

# test controls
if {[info exists hold_test_inputs] && $hold_test_inputs} {
  # Functional sign-off holds scan_en and test_mode low, as in operation,
  # and so does every repair of the flow. The timing views of a level are
  # written without the variable, so that a level above can time either
  # mode through them.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] xtc_partition.sdc]

# static test input in the timing views
if {!([info exists hold_test_inputs] && $hold_test_inputs)} {
  # test_mode only changes while both clocks are stopped. Launched as a
  # core-clock input, its paths into the ring domain would get the crossing
  # bound of one core period less its test budget, so they get the ring
  # period instead. Sign-off holds test_mode constant in both modes.
  set_max_delay -ignore_clock_latency 40.0 -from [get_ports test_mode] -to [get_clocks ring_clk]
}
