# CLOCK PERIODS
# The 120 MHz revision reads these files with CORE_CLOCK_PERIOD set to 8.33.
if {[info exists ::env(CORE_CLOCK_PERIOD)]} {
  set core_period $::env(CORE_CLOCK_PERIOD)
} else {
  set core_period 8.70
}
set cfg_period 20.0

# TEST CONTROLS
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
set qm_delay 3.3
set reg_delay 9.0
set test_share 0.25

source [file join [file dirname [info script]] common.sdc]
