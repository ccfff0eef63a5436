# core clock of the grade: the standard grade runs at 133.33 MHz, the fast
# grade at 150 MHz; both keep 3% of the period as setup uncertainty, and
# the crossings are bounded at the grade's core period. Scan shift then
# runs both clocks at 40 ns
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
set core_period 40.0
set core_setup_uncertainty 1.2
set ring_period 40.0

# test controls
# Scan shift holds the enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset synchronisers out of the reset paths.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sorrento_xtc.sdc]
