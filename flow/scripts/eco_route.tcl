set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
set_thread_count $route_threads

# ROUTE AN ECO ROUND
# The round's cells are placed and legal, and its changed nets have new
# global routes; every other net keeps the base's. Every signal wire is drawn
# again on those guides, since an incremental detailed route stopped on an
# unchanged cell's pin (DRT-1231) in the base's eco stage.
read_db $build_dir/$input.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $build_dir/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
# The base's diodes stay. A rerouted net that breaks the antenna rule gets a
# diode after detailed routing, up to six rounds, with every other cell
# locked: in round 1 on r16 a diode's legalization moved a clock buffer by
# 9.12 um, which the frozen clock tree does not allow.
source $scripts_dir/../../eco/placement.tcl
set antenna_rounds 6
set held [lock_placed_cells $block]
source $scripts_dir/antenna_rounds.tcl
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/$output.odb

set ::env(SPEF_STAGE) $output
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${output}_$corner.spef
}
report_corners "$output, routed and extracted"
