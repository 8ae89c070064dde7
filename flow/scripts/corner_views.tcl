set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count 4

# ONE CORNER
# With both corners loaded, the fast view takes the slow clock-to-output,
# which hides hold at the chip level, so each corner has a session of its own.
read_db $build_dir/6_final.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The timing model would count the clock ports' driving cell into every arc,
# and the chip's own clock tree drives these pins, so they are ideal here.
set_drive 0 [get_ports {core_clk cfg_clk}]

# PARASITICS
# The finish stage wrote each corner's SPEF.
read_spef $build_dir/6_final_$corner.spef

# TIMING MODEL
write_timing_model -library_name mre_$corner -cell_name mre $build_dir/mre_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
