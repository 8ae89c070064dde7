set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 2 AT 8.33 NS
# Round 1's routed database. Its sign-off left the base's bank write data
# pins over their slew limit (0.595 ns at the slow corner): each is driven
# by a buf_4 through a channel's length of wire, 0.28 to 0.35 pF.
read_db $build_dir/6_round1.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
# Scan control setup is timed in shift and capture only, as in the flow.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# As in round 1, the block is routed globally afresh and sized on its
# extraction.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations $congestion_iterations -allow_congestion
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_round1_$corner.spef
}
report_corners "round 1, extracted"

# ELECTRICAL
source $eco_dir/stage_effort.tcl
source $eco_dir/electrical.tcl
puts "round2: [upsize_electrical 3] drivers sized up for slew or capacitance"
report_corners "after the electrical sizing"

# SIZING ON THE EXTRACTION
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

# HOLD ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
report_corners "after hold repair at global route"

# LEGALIZE
# Only new and resized cells move; every other cell is locked meanwhile.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "round2: $changed cells new or resized"
write_db $build_dir/6_round2_placed.odb
