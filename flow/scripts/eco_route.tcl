set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
set_thread_count $route_threads

# ROUTE AN ECO ROUND
# The round's cells are placed and legal. Every signal wire is drawn again
# from fresh global routes, since an incremental detailed route stopped on
# an unchanged cell's pin (DRT-1231) in the base's eco stage.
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
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/${output}_congestion.rpt -verbose

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin \
  -allow_congestion
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $build_dir/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
# Routed again in whole, the base needed a fourth antenna round (r15: 43, 6,
# 1 and 1 nets after three), so a round's route takes up to six.
set antenna_rounds 6
source $scripts_dir/antenna_rounds.tcl

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/$output.odb

set ::env(SPEF_STAGE) $output
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${output}_$corner.spef
}
report_corners "$output, routed and extracted"
