set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

# SPEF OF THE ROUTED DATABASE
# Each corner's capacitance is scaled as sign-off scales it.
read_db $build_dir/6_route.odb
foreach lib $slow_libs {
  read_liberty $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set applied 1.0
foreach corner {slow fast} {
  set factor [expr {[dict get $rc_scale $corner] / $applied}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set applied [dict get $rc_scale $corner]
  write_spef $build_dir/6_route_$corner.spef
}
