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
# Scan control setup is left to sign-off's capture mode, as in the tree stage.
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

# THE ROUTE STAGE'S GUIDES
# The repair is judged on the extraction and the route stage's global routes
# are kept: only nets whose cells changed or moved are routed globally
# again. r14 to r17 routed the whole block globally afresh after the repair
# and every repair then moved by up to 0.24 ns of setup and 0.13 ns of slew.
source $scripts_dir/../../eco/placement.tcl
set block [ord::get_db_block]
set before [record_masters $block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
report_corners "routed, extracted"
remove_fillers
global_route -start_incremental

# SIZING ON THE EXTRACTION
# Sizing keeps every net, so the extracted values stay true for it.
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

# ELECTRICAL
# r15 left 16 bank write data pins over their slew limit (0.595 ns at the
# slow corner), each driven by a buf_4 through 0.28 to 0.35 pF of channel
# wire that the global routes had underestimated. Their drivers are sized up
# on the extraction.
source $scripts_dir/../../eco/stage_effort.tcl
source $scripts_dir/../../eco/electrical.tcl
puts "eco: [upsize_electrical 3 $macro_slew_target] drivers sized up for slew or capacitance"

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
puts "eco: $moved_sinks clock sinks moved to a nearer leaf net"

# HOLD ON THE EXTRACTION
# A hold buffer sits at its load, so its new net is short; the net ahead of
# it keeps its extracted wire.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_setup_margin
report_corners "after repair on the extraction"

# Only new and resized cells are legalized. The rest are locked, so that no
# cell moves that the repair did not touch.
set changed [legalize_changed $block $before $max_displacement]
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_eco_congestion.rpt
puts "eco: [llength $changed] cells new or resized"

# DETAILED ROUTE ON THE KEPT GUIDES
# An incremental detailed route, with only the changed nets' wires removed,
# stopped on a pin of an unchanged cell (DRT-1231 on _43480_/Y in r12 and
# r13). Every signal wire is removed and the block is routed again on the
# guides, which the incremental global route has updated for the changed
# nets only.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $build_dir/6_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
# The route stage's diodes stay. A rerouted net that breaks the antenna rule
# gets a diode after detailed routing, up to six rounds. Every placed cell is
# locked meanwhile, so that a diode's legalization moves no other cell.
set antenna_rounds 6
set held [lock_placed_cells $block]
source $scripts_dir/antenna_rounds.tcl
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_eco.odb

set ::env(SPEF_STAGE) 6_eco
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco_$corner.spef
}
report_corners "after the ECO, extracted"
