# OPEN A ROUND
# Sourced by each round with round_name and round_input set. The round's
# input, a routed database, is timed at the revision's period on its own
# extraction. As in the base's eco stage, the round is judged on that
# extraction, and every net that the round leaves alone keeps its wires and
# its global route.
read_db $build_dir/$round_input.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
source $scripts_dir/scan_controls.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::env(SPEF_STAGE) $round_input
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr

source $eco_dir/placement.tcl
set block [ord::get_db_block]
set before [record_masters $block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${round_input}_$corner.spef
}
report_corners "$round_input at $::env(CORE_CLOCK_PERIOD) ns, extracted"
remove_fillers
global_route -start_incremental
