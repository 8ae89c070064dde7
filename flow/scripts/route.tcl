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
source $scripts_dir/scan_controls.tcl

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

# REPAIR AT GLOBAL ROUTE
# The tree stage repairs on placement estimates, which miss the channels'
# long wires: r12 left 37 pins over the slew limit and 8 outputs over the
# capacitance limit, all on nets across a channel or its mouth. Design and
# timing are repaired again on the global routes. Slew, capacitance and
# setup keep margins for what global routing still misses against the
# extracted layout, and hold repair may not take the setup margin.
# Behind weak drivers, long wires made the extracted delays of r14's worst
# path much longer than global route's estimate (a size-1 inverter driving
# 73 fF took 0.99 ns, a flip-flop driving 196 fF 1.16 ns). A transition limit
# well inside Liberty's makes the repair size or buffer such drivers, so that
# the delays depend less on the wires.
set_max_transition $repair_max_transition [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "after repair at global route"

# ANTENNAS
# The repair reroutes its nets incrementally, which would stop on any
# overflow left (GRT-0232) without -allow_congestion.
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
set drc_report $build_dir/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
source $scripts_dir/antenna_rounds.tcl

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_route.odb

set ::env(SPEF_STAGE) 6_route
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
report_corners "after detailed route, extracted"
save_image -resolution $image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/6_route.png
