# SCAN CONTROLS
# The flow times functional mode with scan_en and test_mode free, so that
# repair buffers their fanout and fixes hold on the shift paths. Sign-off
# holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is static in every mode, so its setup is not timed.
set_false_path -setup -from [get_ports test_mode]

# scan_en changes between the last shift edge and the capture edge, and back
# before the next shift, within one 40 ns tester cycle, which sign-off times
# in capture mode after a 10 ns input delay. Functional mode would time it at
# the clock period instead, so the flow bounds it at 24 ns from the port with
# its functional input delay counted. That leaves its buffer tree at least
# 8 ns inside the capture-mode budget, and keeps repair from leaving a chain
# of small buffers in it (29.4 ns in r31, with no bound).
set_max_delay 24.0 -from [get_ports scan_en]
