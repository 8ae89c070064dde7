set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

read_db $build_dir/5_cts.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
# Scan control setup is timed in shift and capture only, as in the tree stage.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The tree's upper nets carry the tree builder's double-spacing rule. Where
# overflow remains, the router drops that rule from one net and starts its
# iterations again, round after round (four rounds of 30 in 25 minutes), so
# the rule is dropped from every net beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# What overflow is left after the iterations goes to the detailed router, and
# the congestion report names its nets.
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/6_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "after global route"

# ANTENNAS
# The repair reroutes its nets incrementally, which would stop on the
# overflow left at the channel mouths (GRT-0232) without -allow_congestion.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin \
  -allow_congestion
check_placement -verbose

# FILL
# Fill goes in before detailed routing, which then routes around it.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The layers come from set_routing_layers.
detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1

# ANTENNAS AFTER DETAILED ROUTE
# Detailed routing changes layers, so some nets that passed after global
# route break the rule again (69 in r12). Fill makes way for their diodes,
# and the router connects them.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1
}

# CHECKS
check_antennas -report_file $build_dir/6_route_antenna.rpt
set markers 0
if {[file exists $build_dir/6_route_drc.rpt]} {
  set drc [open $build_dir/6_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "route: $markers router violations"

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_route.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# Timing reads the extracted values only from a SPEF.
write_spef $build_dir/6_route_nominal.spef
read_spef $build_dir/6_route_nominal.spef
report_corners "after detailed route, extracted, nominal RC"
save_image -resolution $image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/6_route.png
