set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 3 AT 8.33 NS
# On round 2's routed database. Round 2 sized the worst path's buffer
# place14898 up to buf_8 and reached +0.176 ns on the extraction; its route
# drew the net ahead of that buffer again, and the size-1 flip-flop
# group_lookup.row_entry[109]_reg then drove 0.139 pF (0.083 before) and
# read -0.124 ns. That flip-flop's stage effort is far above the target, so
# round 3 sizes by stage effort first, as round 1 did, and then with the
# resizer, both on round 2's routed extraction.
set round_name round3
set round_input 6_round2
source $eco_dir/round_open.tcl

source $eco_dir/stage_effort.tcl
puts "round3: stage effort resized [size_by_stage_effort 100 3.6 1.5] gates"
report_corners "after sizing by stage effort"
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

source $eco_dir/round_close.tcl
