set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

# CLOCKS OF THE FINAL DATABASE
# Arrivals on each corner's SPEF, as the integration notes give them.
read_db $build_dir/6_final.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set clock_report $build_dir/6_final_clock.rpt
source $scripts_dir/report_clock.tcl
