set eco_dir [file normalize [file dirname [file normalize [info script]]]/..]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# REPAIR ROUND AFTER THE MASK
# On the previous round's routed database and its extraction, where every
# wire of the mask is drawn. The revision's rounds lost 0.20 to 0.30 ns from
# a repair's extraction to its route, so rounds follow until the routed
# extraction passes.
set round_name $::env(ROUND_NAME)
set round_input $::env(ROUND_INPUT)
source $eco_dir/round_open.tcl
source $eco_dir/stage_effort.tcl

repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

source $eco_dir/round_close.tcl
