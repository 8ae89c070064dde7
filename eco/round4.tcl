set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 4 AT 8.33 NS
# On round 3's routed database. Each of rounds 1 to 3 sized its worst path
# to +0.13 to +0.25 ns on the extraction, and its route then put one path of
# the same cone (group_lookup.row_entry to bank_alloc.lane_ptr[35]) at
# -0.05 to -0.12 ns: a buffer of size 1 to 4 at the head of a 600 to 1000 um
# net, whose capacitance the router changed by up to 0.12 pF. So round 4
# sizes by stage effort every path within 0.3 ns of the period, not only the
# failing ones: a gate that carries its stage's effort loses less to a wire
# that changes. The margin is given to the sizing as extra setup
# uncertainty, and taken away again before the resizer runs.
set round_name round4
set round_input 6_round3
source $eco_dir/round_open.tcl

source $eco_dir/stage_effort.tcl
set stage_effort_margin 0.3
# The SDC's setup uncertainty on core_clk (constraints/common.sdc).
set setup_uncertainty 0.25
set_clock_uncertainty -setup [expr {$setup_uncertainty + $stage_effort_margin}] [get_clocks core_clk]
puts "round4: stage effort resized [size_by_stage_effort 500 3.6 1.5] gates within $stage_effort_margin ns"
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
report_corners "after sizing by stage effort"
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

source $eco_dir/round_close.tcl
