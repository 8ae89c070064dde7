# CLOCK PERIODS
set core_period 40.0
set cfg_period 40.0

# TEST CONTROLS
# Capture mode leaves scan_en free, so that its change between the last shift
# edge and the capture edge, and back before the next shift, is timed to every
# scan enable, clock gate and SRAM enable within the tester's one 40 ns cycle.
# Capture mode: resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
set qm_delay [expr {0.25 * $core_period}]
set reg_delay [expr {0.25 * $cfg_period}]
set test_share 0.25

source [file join [file dirname [info script]] common.sdc]
