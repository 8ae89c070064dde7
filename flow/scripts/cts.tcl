set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

read_db $build_dir/4_place.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source $scripts_dir/scan_controls.tcl

set block [ord::get_db_block]

# Follows a clock net up to its port: a list of {net driver} from the net
# given, with the driver NULL at the port.
proc clock_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend chain [list $net $driver]
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return $chain
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from their capture registers. Their clock pins are taken off before
# the tree and hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach link [clock_chain [$iterm getNet]] {
      lassign $link net driver
      if {$driver ne "NULL" && ![is_buffer $driver]} {
        error "[$inst getName]/$pin is clocked through [$driver getName]"
      }
    }
    set port [[lindex $link 0] get1stBTerm]
    if {$port eq "NULL" || [$port getName] ne "core_clk"} {
      error "[$inst getName]/$pin is not clocked from core_clk"
    }
    dict lappend sram_clocks $inst $iterm
    $iterm disconnect
  }
}
puts "cts: [llength [concat {*}[dict values $sram_clocks]]] SRAM clock pins taken off the tree"

# CLOCK TREE
# Dummy loads stop the tree builder with CTS-0118 (no physical master for
# sg13g2_inv_4), so the levels are balanced without them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -balance_levels -dont_use_dummy_load

# CLOCK FANOUT
# At the root of a gated subtree the builder drives all 16 buffers of its
# fourth level from one buffer when no branching buffer is due, which breaks
# the fanout limit. Such a driver is cloned, and each clone takes the nearest
# loads in turn, so that the level's delay stays as it was.
set clock_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $clock_max_fanout} {
    continue
  }
  if {$driver eq "NULL" || ![is_buffer $driver]} {
    error "clock net [$net getName] has [llength $loads] loads and no buffer to clone"
  }
  set input_net [[$driver findITerm A] getNet]
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
  }}} $loads]
  set groups [expr {([llength $loads] + $clock_max_fanout - 1) / $clock_max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set name "[$driver getName]_split$group"
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set clone_net [odb::dbNet_create $block "${name}_net"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm X] connect $clone_net
    set x 0
    set y 0
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach iterm $members {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr clock_splits
  }
  set input_loads [expr {[llength [$input_net getITerms]] - 1}]
  if {$input_loads > $clock_max_fanout} {
    error "cloning [$driver getName] gives [$input_net getName] $input_loads loads"
  }
}
puts "cts: $clock_splits clock buffers cloned for the fanout limit"

# SRAM CLOCK TAPS
# Each SRAM takes the net of the ungated register tree, within reach of its
# clock pin, whose driver switches closest to the set lead ahead of the mean
# clock of its capture registers, at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set taps {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set chain [clock_chain [$clock_pin getNet]]
  set port [[lindex $chain end 0] get1stBTerm]
  if {$port eq "NULL" || [$port getName] ne "core_clk"} {
    continue
  }
  for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
    lassign [lindex $chain $k] net driver
    if {![is_buffer $driver]} {
      break
    }
    dict set taps [$net getName] $driver
  }
}

dict for {inst iterms} $sram_clocks {
  set name [$inst getName]
  set captures {}
  foreach pin [get_pins -quiet [sta::get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only -flat]] {
    lappend captures [get_property [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] arrival_max_rise]
  }
  if {[llength $captures] == 0} {
    error "$name has no capture registers"
  }
  set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures] - $sram_clock_lead}]

  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # Where the capture registers are all gated, the nearest ungated net that
  # fits can lie further off, so the reach doubles until one is found.
  set reach [expr {round($sram_clock_reach * [$block getDefUnits])}]
  set chosen ""
  set best inf
  while {$best > $sram_clock_tolerance && $reach < [[$block getDieArea] dx] + [[$block getDieArea] dy]} {
    dict for {net_name driver} $taps {
      set net [$block findNet $net_name]
      # A two-port queue macro brings two clock pins, so the net must have
      # room for all of them: r34's two queue macros each made a ninth load.
      if {[llength [$net getITerms]] - 1 + [llength $iterms] > $clock_max_fanout} {
        continue
      }
      lassign [$driver getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        continue
      }
      set arrival [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] arrival_max_rise]
      if {abs($arrival - $target) < $best} {
        set best [expr {abs($arrival - $target)}]
        set chosen $net
      }
    }
    set reach [expr {2 * $reach}]
  }
  if {$chosen eq ""} {
    error "$name: no ungated clock net with a free load"
  }
  foreach iterm $iterms {
    $iterm connect $chosen
  }
  puts [format "cts: %s takes %s, %.3f ns off its target" $name [$chosen getName] $best]
}

# CLOCK NETS ACROSS A COLUMN
# The tree builder clusters sinks by distance, so a tree net can reach from
# one channel to another straight over the macros between them.
set channel_split_types CLOCK
source $scripts_dir/channel_buffers.tcl
set channel_split_types SIGNAL

detailed_placement -max_displacement $max_displacement

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the mode SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $scripts_dir/scan_controls.tcl
estimate_parasitics -placement
report_corners "after the tree, before repair"

# REPAIR
repair_clock_nets
repair_design
repair_timing -setup

# The clock tree's own cells stay where the tree put them while channel
# cells move, and hold is repaired after the move, so that neither the
# skew nor the hold buffers' delays change behind the repair's back.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      $inst setPlacementStatus FIRM
      break
    }
  }
}
source $scripts_dir/channel_buffers.tcl
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# Legalizing the hold buffers and mirroring move cells by up to some tens of
# microns, so both repairs run once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
write_db $build_dir/5_cts.odb

set clock_report $build_dir/5_cts_clock.rpt
source $scripts_dir/report_clock.tcl
save_image -resolution $image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/5_cts.png
