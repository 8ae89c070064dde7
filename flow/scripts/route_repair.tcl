set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set input [expr {[info exists ::env(REPAIR_INPUT)] ? $::env(REPAIR_INPUT) : "6_eco"}]
set output [expr {[info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "6_repaired"}]
set_thread_count $route_threads

# NETS LEFT WITH VIOLATIONS
# Detailed route can end with a few violations that its last iterations no
# longer change. In r31 both route and eco ended with shorts of one net
# against bank 0's Metal5 supply straps: a long-wire buffer placed 200 um
# deep in ch2 drives a split buffer at the ch3 mouth, and the router jogged
# across the straps over the macro. Those nets lose their wires and are
# routed again alone, with every other wire kept.
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} {
    error "route_repair: no report $report"
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  return $nets
}

read_db $build_dir/$input.odb
set block [ord::get_db_block]
# The eco stage routes only the nets that it changed, so violations that the
# route stage left on other nets are taken from its report as well.
set names [violating_nets $build_dir/${input}_drc.rpt]
if {[file exists $build_dir/6_route_drc.rpt]} {
  foreach name [violating_nets $build_dir/6_route_drc.rpt] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
puts "route_repair: [llength $names] nets with violations: [join $names {, }]"
if {[llength $names] == 0} {
  write_db $build_dir/$output.odb
  exit
}

# BUFFERS DEEP IN A CHANNEL
# A buffer inside a column's channel whose net leaves the channel is moved to
# the spine's edge at the same height, so that its output runs out through
# the mouth and not over a macro. Every other cell stays locked.
set dbu [$block getDefUnits]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $column_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set moved {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_repair: no net $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    if {[$box xMax] <= $west_edge} {
      set x [expr {$west_edge + round(($channel_mouth_spine_depth + 2.0) * $dbu)}]
    } elseif {[$box xMin] >= $east_edge} {
      set x [expr {$east_edge - round(($channel_mouth_spine_depth + 2.0) * $dbu) - $width}]
    } else {
      continue
    }
    set from [expr {[$box xMin] / double($dbu)}]
    $inst setLocation $x [$box yMin]
    lappend moved $inst
    puts "route_repair: [$inst getName] moved from x $from to [expr {$x / double($dbu)}] um"

    # The move lengthens the buffer's input net across the channel, so its
    # driver is sized up one step: in r31 the moved buffer's input net, which
    # also feeds bank 0's A_DIN[17], reached 0.674 ns of slew at that pin
    # behind a buf_4, against 0.595 ns allowed.
    foreach input [[[$inst findITerm A] getNet] getITerms] {
      set driver [$input getInst]
      set master [[$driver getMaster] getName]
      if {[$input getIoType] ne "OUTPUT" || ![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
        continue
      }
      set bigger [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      $driver swapMaster $bigger
      lappend moved $driver
      puts "route_repair: [$driver getName] sized from $master to [$bigger getName]"
    }
  }
}

# ROUTE THOSE NETS AGAIN
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
if {[llength $moved]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $build_dir/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A rerouted net that breaks the antenna rule gets a diode, with every other
# cell locked so that no cell of the frozen tree moves.
source $scripts_dir/../../eco/placement.tcl
set antenna_rounds 6
set held [lock_placed_cells $block]
source $scripts_dir/antenna_rounds.tcl
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set channel [open $drc_report]
set left [regexp -all {violation type:} [read $channel]]
close $channel
if {$left} {
  error "route_repair: $left violations remain; see $drc_report"
}
write_db $build_dir/$output.odb
