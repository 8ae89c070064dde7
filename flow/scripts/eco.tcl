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
source $scripts_dir/scan_controls.tcl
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
set moved_sink_nets {}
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
    lappend moved_sink_nets [$sink getNet] $best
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

# ROUTE OF THE CHANGED NETS
# Only the nets of new, resized or moved cells and of moved clock sinks lose
# their wires; every other net keeps the route stage's wires. Drawing every
# wire again on the kept guides met the congestion at the west mouth of ch2
# a second time in r31 (188 violations after thirteen iterations, seven to
# ten minutes each). The incremental route's stop on a pin of an unchanged
# cell (DRT-1231, r12 and r13) is retried by eco_route.tcl, as in every
# 120 MHz round.
set released [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set released $net 1
    }
  }
}
foreach net $moved_sink_nets {
  dict set released $net 1
}
foreach net [dict keys $released] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_eco_congestion.rpt
puts "eco: [llength $changed] cells new or resized, wires of [dict size $released] nets removed"
write_db $build_dir/6_eco_placed.odb

set ::env(ROUTE_INPUT) 6_eco_placed
set ::env(ROUTE_OUTPUT) 6_eco
exec openroad -no_init -exit $scripts_dir/eco_route.tcl >@ stdout 2>@ stderr
