set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
set_thread_count $route_threads

# DETAILED ROUTE OF AN ECO ROUND
# The round has removed the wires of the nets that it changed and routed
# them globally again; every other net keeps its wires. The nets of the
# pins in ROUTE_RELEASE_PINS lose their wires too: the router stopped on
# such pins of unchanged cells (DRT-1231) when their wires were kept.
read_db $build_dir/$input.odb
set block [ord::get_db_block]
foreach name [split [string trim $::env(ROUTE_RELEASE_PINS)]] {
  if {$name eq ""} {
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_detail_route: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco_detail_route: wires of [$net getName] removed for $name"
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $build_dir/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
# A rerouted net that breaks the antenna rule gets a diode after detailed
# routing, up to six rounds, with every other cell locked: in round 1 on r16
# a diode's legalization moved a clock buffer by 9.12 um, which the frozen
# clock tree does not allow.
source $scripts_dir/../../eco/placement.tcl
set antenna_rounds 6
set held [lock_placed_cells $block]
source $scripts_dir/antenna_rounds.tcl
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/$output.odb
