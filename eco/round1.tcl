set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 1 AT 8.33 NS
# On the base's routed database.
set round_name round1
set round_input 6_base
source $eco_dir/round_open.tcl

# STAGE EFFORT
# Gates on the failing paths that drive far more than their size are sized
# up first, two passes over the 500 worst endpoints.
source $eco_dir/stage_effort.tcl
foreach pass {1 2} {
  puts "round1: stage effort pass $pass resized [size_by_stage_effort 500 3.6 1.5] gates"
}
report_corners "after sizing by stage effort"

# SIZING ON THE EXTRACTION
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

source $eco_dir/round_close.tcl
