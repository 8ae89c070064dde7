set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

read_db $build_dir/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_eco"}].odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/6_final_$net.rpt
}
check_antennas -report_file $build_dir/6_final_antenna.rpt

# VIEWS
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/mre.lef

# GDS
# LEF paths are given in full, so the stream does not depend on the folder
# that holds the DEF.
set lef_files [list $tech_lef $stdcell_lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
exec klayout -zz -r $scripts_dir/stream.py \
  -rd def_file=$build_dir/6_final.def -rd gds_file=$build_dir/6_final.gds \
  -rd lef_files=[join $lef_files] -rd gds_files=[join $stream_gds] \
  -rd layer_map=$stream_layer_map -rd empty_cells=$stream_empty_cells >@ stdout 2>@ stderr

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_final.odb

# Each corner's SPEF, as sign-off extracts it, is a hand-off view too.
set ::env(SPEF_STAGE) 6_final
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_corners "final, extracted"
