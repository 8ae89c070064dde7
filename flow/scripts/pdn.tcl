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

# Each Metal5 strap lies right over a rail of its own net, so the rails of
# the other net keep their via stacks up to TopMetal1. The first row's
# bottom rail is VSS.
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -starts_with GROUND \
  -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 2}] \
  -spacing [expr {$row_height - $core_strap_width}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -spacing $top_strap_width -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]
# Without a Metal1 to Metal5 connection pdngen stops on the rails under the
# straps (PDN-0179). The two run parallel, so it adds no via there.
add_pdn_connect -grid core -layers {Metal1 Metal5}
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
