set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 2 AT 8.33 NS
# On round 1's routed database. Round 1's route redrew some nets that the
# round had not changed: in the trial on r18's base, the 975 um net14898 on
# the worst path went from 0.165 to 0.284 pF, and setup from +0.131 ns on
# the extraction to -0.067 ns routed. Round 2 sizes again on the routed
# extraction, where those wires are as they now stand.
set round_name round2
set round_input 6_round1
source $eco_dir/round_open.tcl

# SIZING ON THE EXTRACTION
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

source $eco_dir/round_close.tcl
