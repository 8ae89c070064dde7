set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 1 AT 8.33 NS
# The base's routed database, timed at 8.33 ns on its own extraction.
read_db $build_dir/6_base.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
# Scan control setup is timed in shift and capture only, as in the flow.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::env(SPEF_STAGE) 6_base
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr

# As in the base's eco stage, the round is judged on the extraction, and
# the base's global routes are kept for every net that the round leaves
# alone.
source $eco_dir/placement.tcl
set block [ord::get_db_block]
set before [record_masters $block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_base_$corner.spef
}
report_corners "base at 8.33 ns, extracted"
remove_fillers
global_route -start_incremental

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

# ELECTRICAL
# Drivers over a slew or capacitance limit, and of macro inputs over the
# eco stage's target, are sized up on the extraction.
source $eco_dir/electrical.tcl
puts "round1: [upsize_electrical 3 $macro_slew_target] drivers sized up for slew or capacitance"

# HOLD ON THE EXTRACTION
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_setup_margin
report_corners "after repair on the extraction"

# LEGALIZE
# Only new and resized cells move; every other cell is locked meanwhile. The
# changed nets are then routed globally again.
set changed [legalize_changed $block $before $max_displacement]
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_round1_congestion.rpt
check_placement -verbose
puts "round1: [llength $changed] cells new or resized"
write_db $build_dir/6_round1_placed.odb
