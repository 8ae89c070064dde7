set eco_dir [file dirname [file normalize [info script]]]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 1 AT 8.33 NS
# The base's routed database, timed at 8.33 ns on its own extraction.
read_db $build_dir/6_base.odb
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
set ::env(SPEF_STAGE) 6_base
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr

# As in the base's eco stage, the block is routed globally afresh and sized
# on its extraction, and slew, capacitance and hold are repaired on the
# global routes.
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
  read_spef -corner $corner $build_dir/6_base_$corner.spef
}
report_corners "base at 8.33 ns, extracted"

# STAGE EFFORT
# Gates on the failing paths that drive far more than their size are sized
# up first, two passes over the 500 worst endpoints.
source $eco_dir/stage_effort.tcl
foreach pass {1 2} {
  puts "round1: stage effort pass $pass resized [size_by_stage_effort 500 3.6 1.5] gates"
}
report_corners "after sizing by stage effort"

# SIZING ON THE EXTRACTION
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

# ELECTRICAL
# Drivers over a slew or capacitance limit are sized up on the extraction,
# as in the base's eco stage.
source $eco_dir/electrical.tcl
puts "round1: [upsize_electrical 3] drivers sized up for slew or capacitance"

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance and hold are repaired on the global routes, with the eco
# stage's limits and margins. Setup is not: on r14's database the global
# routes read -0.750 ns where the extraction read +0.210 ns, and repair to
# that figure would spend the round's budget.
estimate_parasitics -global_routing
report_corners "at global route"
set_max_transition $repair_max_transition [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $hold_margin
report_corners "after repair at global route"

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
puts "round1: $changed cells new or resized"
write_db $build_dir/6_round1_placed.odb
