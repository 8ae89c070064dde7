set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

read_db $build_dir/6_route.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
# Scan control setup is timed in shift and capture only, as in the tree stage.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Extraction drops the router's patches from the database, after which the
# router stops on non-orthogonal wires (DRT-1010), so the SPEF comes from a
# session of its own.
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
report_corners "routed, extracted"

# REPAIR
# Fill comes out so that new and resized cells can be legalized. The wires
# of every net whose pins were added, resized or moved are removed, so that
# the router draws those nets again and leaves the rest.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires of [dict size $touched] nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_eco_congestion.rpt

# ANTENNAS AND FILL
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin \
  -allow_congestion
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The layers come from set_routing_layers.
detailed_route -output_drc $build_dir/6_eco_drc.rpt -verbose 1

# CHECKS
check_antennas -report_file $build_dir/6_eco_antenna.rpt
set markers 0
if {[file exists $build_dir/6_eco_drc.rpt]} {
  set drc [open $build_dir/6_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "eco: $markers router violations"

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corners "after the ECO, extracted at nominal RC"
