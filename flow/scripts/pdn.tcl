set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# No core ring: the TopMetal1 straps are the block's supply pins and are fed
# where the chip's TopMetal2 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The Metal5 straps run between rails, over the middle of a row. Laid over a
# rail of their own net they took a via array along their whole length, which
# walled off Metal2 and Metal4 every strap pitch (global route overflow of
# 41,542, almost all in routing cells of zero capacity).
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -starts_with GROUND \
  -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 2 + $row_height / 2}] \
  -spacing [expr {$row_height - $core_strap_width}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -spacing $top_strap_width -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]
add_pdn_connect -grid core -layers [list Metal5 $top_strap_layer]

# MACRO GRID
# Metal5 straps cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins.
define_pdn_grid -name macros -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
  -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $top_strap_layer]

pdngen

# CHECKS
# check_power_grid fails on any cell or macro supply pin that the grid misses.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/3_pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
save_image -resolution $image_resolution $build_dir/3_pdn.png
