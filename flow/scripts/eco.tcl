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
set ::env(SPEF_STAGE) 6_route
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr

# GLOBAL ROUTES AGAIN
# An incremental detailed route, with only the changed nets' wires removed,
# stopped on a pin of an unchanged cell in an unchanged row (DRT-1231 on
# _43480_/Y in r12 and r13), while the same database routed from fresh
# global routes did not. So every signal wire is removed and the block is
# routed globally afresh; the repair's changes then follow those routes.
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

# SIZING ON THE EXTRACTION
# Sizing keeps every net, so the extracted values stay true for it. Setup
# keeps a margin for the change that routing the block again brings: r14's
# repair reached +0.027 ns on the extraction and the rerouted block read
# -0.213 ns.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
report_corners "routed, extracted"
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

# ELECTRICAL
# r15 left 16 bank write data pins over their slew limit (0.595 ns at the
# slow corner), each driven by a buf_4 through 0.28 to 0.35 pF of channel
# wire that the global routes had underestimated. Their drivers are sized up
# on the extraction.
source $scripts_dir/../../eco/stage_effort.tcl
source $scripts_dir/../../eco/electrical.tcl
puts "eco: [upsize_electrical 3] drivers sized up for slew or capacitance"

# CLOCK SINKS
# A flip-flop hung straight on an upper tree net far from its driver saw
# 151.5 ps of clock slew at the typical corner in r14, over sign-off's limit
# of 150. Each sink over the limit at the slow corner moves to the nearest
# leaf net that has a free load. Only flip-flops move.
# The net at the head of a net's buffer chain: a clock gate's output or the
# clock port's net. A sink stays under the same head.
proc clock_head {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set moved_sinks 0
global_route -start_incremental
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_sink_slew} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  # A clock gate moved a level down would take its whole subtree with it.
  if {![string match sg13g2_*df* [[[$sink getInst] getMaster] getName]]} {
    continue
  }
  lassign [$sink getAvgXY] found x y
  set head [clock_head [$sink getNet]]
  set best ""
  set best_distance inf
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$sink getNet] || [llength [$net getITerms]] > $clock_max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance && [string match *leaf* [$net getName]] && [clock_head $net] eq $head} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best ne ""} {
    $sink disconnect
    $sink connect $best
    incr moved_sinks
  }
}
global_route -end_incremental -allow_congestion
puts "eco: $moved_sinks clock sinks moved to a nearer leaf net"

# REPAIR ON GLOBAL ROUTES
# A buffer's new net has no extracted values, and r14's repair on the SPEF
# alone made a size-1 buffer drive 320 fF to a bank's A_DIN (2.69 ns of
# slew). So slew, capacitance, the rest of setup and hold are repaired on the
# global routes, as in the route stage.
estimate_parasitics -global_routing
report_corners "at global route"
set_max_transition $repair_max_transition [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_setup_margin
report_corners "after repair at global route"

# Only new and resized cells are legalized. The rest are locked, so that no
# cell moves that the repair did not touch.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_eco_congestion.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new or resized"

# ANTENNAS, FILL AND DETAILED ROUTE
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin \
  -allow_congestion
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $build_dir/6_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
# Routed again in whole, r15 left one antenna net after three rounds (43,
# 6, 1 and 1 nets), so this stage takes up to six.
set antenna_rounds 6
source $scripts_dir/antenna_rounds.tcl

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_eco.odb

set ::env(SPEF_STAGE) 6_eco
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco_$corner.spef
}
report_corners "after the ECO, extracted"
