# CHANNEL BUFFERS
# A channel opens only onto the spine, and Metal2 to Metal4 are blocked over
# the macros between two channels of one column. A net with pins in two
# channels of one column (the write data that the banks share, repair
# buffers' nets) is therefore split: each channel that the driver is not in
# gets a buffer at its mouth for its own pins, so that the net runs between
# channels through the spine. Cells left in a channel that still drive pins
# far along the column are moved to the spine end of their channel.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spine_llx [$core xMin]
set spine_urx [$core xMax]
set column_boxes {west {} east {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $column_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set spine_llx [expr {max($spine_llx, [$box xMax])}]
    dict lappend column_boxes west [list [$box yMin] [$box yMax]]
  } else {
    set spine_urx [expr {min($spine_urx, [$box xMin])}]
    dict lappend column_boxes east [list [$box yMin] [$box yMax]]
  }
}
set halo_dbu [expr {round($macro_halo * $dbu)}]

# Gaps of a column, south to north: the rows under the column, the channels
# and pinless gaps between its macros, and the rows over it.
set column_gaps {}
dict for {side boxes} $column_boxes {
  set bottom [$core yMin]
  set gaps {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box low high
    lappend gaps [list $bottom $low]
    set bottom $high
  }
  lappend gaps [list $bottom [$core yMax]]
  dict set column_gaps $side $gaps
}

# A point in a column belongs to the gap that holds it, or to the nearest
# one for a macro pin or a cell in a halo.
proc channel_region {x y} {
  upvar #0 spine_llx spine_llx spine_urx spine_urx column_gaps column_gaps
  if {$x >= $spine_llx && $x <= $spine_urx} {
    return spine
  }
  set side [expr {$x < $spine_llx ? "west" : "east"}]
  set best 0
  set best_distance inf
  set index 0
  foreach gap [dict get $column_gaps $side] {
    lassign $gap low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return "$side $best"
}

proc term_region {term} {
  if {[string match *dbITerm* $term]} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [[$term getInst] getLocation] x y
    }
  } else {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [channel_region $x $y]
}

# CLOCK NETS
# Before the tree the clock nets are still plain signals, and a buffer on one
# would root a tree of its own. They are found from the clock ports through
# buffers, inverters and clock gates, and left to the tree builder.
set clock_nets {}
set pending {}
foreach port $clock_root_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "channel_buffers: no clock port $port"
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp $clock_path_cells [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# SPLIT
# Clock nets are split once, right after the tree, by a clock buffer.
set split_masters [dict create SIGNAL [[ord::get_db] findMaster $channel_split_buffer] \
  CLOCK [[ord::get_db] findMaster $channel_split_clock_buffer]]
set split 0
set split_nets 0
set split_index 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni $channel_split_types} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL" && [dict exists $clock_nets $net]} {
    continue
  }
  set split_master [dict get $split_masters [$net getSigType]]
  set driver_region ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_region [term_region $iterm]
    } elseif {[$iterm isInputSignal]} {
      dict lappend sinks [term_region $iterm] $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_region [term_region $bterm]
    } else {
      dict lappend sinks [term_region $bterm] $bterm
    }
  }
  if {$driver_region eq ""} {
    continue
  }

  # Only gaps of one column are walled off from each other.
  set gaps_by_side {}
  foreach region [concat [list $driver_region] [dict keys $sinks]] {
    if {$region ne "spine"} {
      dict set gaps_by_side [lindex $region 0] $region 1
    }
  }
  set crossing 0
  foreach side [dict keys $gaps_by_side] {
    if {[dict size [dict get $gaps_by_side $side]] > 1} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }

  dict for {region terms} $sinks {
    if {$region eq "spine" || $region eq $driver_region} {
      continue
    }
    lassign $region side index
    lassign [lindex [dict get $column_gaps $side] $index] low high
    while {[$block findInst "channel_split_$split_index"] ne "NULL"} {
      incr split_index
    }
    set name "channel_split_$split_index"
    set buffer [odb::dbInst_create $block $split_master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
      error "channel_buffers: cannot create $name for [$net getName]"
    }
    $new_net setSigType [$net getSigType]
    foreach term $terms {
      $term disconnect
      $term connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    if {$side eq "west"} {
      set x [expr {$spine_llx + $halo_dbu}]
    } else {
      set x [expr {$spine_urx - $halo_dbu - [$split_master getWidth]}]
    }
    $buffer setLocation $x [expr {($low + $high) / 2}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  incr split_nets
}
puts "channel_buffers: $split_nets nets split by $split buffers at channel mouths"

# MOVE
# A cell in a column that drives nothing in its own gap, or pins far along
# the column, goes to the spine end of its gap.
set span_limit [expr {round(($channel_width + 2 * $macro_halo + $row_height) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set region [channel_region $x $y]
  if {$region eq "spine"} {
    continue
  }
  set local 0
  set low $y
  set high $y
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [concat [[$iterm getNet] getITerms] [[$iterm getNet] getBTerms]] {
      if {[string match *dbITerm* $load] && [$load getInst] eq $inst} {
        continue
      }
      incr loads
      set load_region [term_region $load]
      if {$load_region eq $region} {
        set local 1
      }
      if {$load_region ne "spine" && [string match *dbITerm* $load]} {
        lassign [$load getAvgXY] found load_x load_y
        set low [expr {min($low, $load_y)}]
        set high [expr {max($high, $load_y)}]
      }
    }
  }
  if {$loads == 0 || ($local && $high - $low <= $span_limit)} {
    continue
  }
  if {[lindex $region 0] eq "west"} {
    set x [expr {$spine_llx + $halo_dbu}]
  } else {
    set x [expr {$spine_urx - $halo_dbu - [$master getWidth]}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "channel_buffers: $moved cells moved to the spine end of their gap"
