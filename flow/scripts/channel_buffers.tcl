# CHANNEL BUFFERS
# A channel opens only onto the spine, so a repair buffer that sits in one
# channel and drives pins in another (the write data and addresses shared by
# the group table and the banks) has no legal path over the macros between
# them. Such cells are moved to the spine end of their channel, where the
# spine carries the net on to the other channel.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spine_llx 0
set spine_urx [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $column_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set spine_llx [expr {max($spine_llx, [$box xMax])}]
  } else {
    set spine_urx [expr {min($spine_urx, [$box xMin])}]
  }
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
# Loads on the two macro edges that face one channel lie a channel and two
# halos apart.
set span_limit [expr {round(($channel_width + 2 * $macro_halo + $row_height) * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set west [expr {$x < $spine_llx}]
  set east [expr {$x + [$master getWidth] > $spine_urx}]
  if {!$west && !$east} {
    continue
  }
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      if {$load_x >= $spine_llx && $load_x <= $spine_urx} {
        continue
      }
      set low [expr {min($low, $load_y, $y)}]
      set high [expr {max($high, $load_y, $y)}]
    }
  }
  if {$low eq "inf" || $high - $low <= $span_limit} {
    continue
  }
  if {$west} {
    set x [expr {$spine_llx + $halo_dbu}]
  } else {
    set x [expr {$spine_urx - $halo_dbu - [$master getWidth]}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "channel_buffers: $moved cells moved to the spine end of their channel"
