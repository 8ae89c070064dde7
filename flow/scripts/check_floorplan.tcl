set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set_thread_count 4

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set lanes [llength [get_ports qm_enq_valid*]]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Instance names in the database escape their brackets.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "core aspect %.3f, not 1.6" $aspect]
}
if {$core_utilization != 0.50 || $core_aspect != 1.6} {
  fail "settings give utilization $core_utilization and aspect $core_aspect"
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.3f" \
  $core_width $core_height $cell_area $macro_area $utilization]

# Scan flops and repair buffers raise utilization above the 50% start, so
# only a range is held here.
if {$utilization < 0.49 || $utilization > 0.60} {
  fail [format "utilization %.3f outside 0.49 to 0.60" $utilization]
}

# MACROS
set column_macros {}
foreach inst $macros {
  if {![$inst isFixed]} {
    fail "[plain_name $inst] is not fixed"
  }
  if {[[$inst getMaster] getName] eq $column_master} {
    lappend column_macros $inst
  }
}
if {[llength $column_macros] != 12 || [llength $macros] != 14} {
  fail "[llength $column_macros] column macros and [llength $macros] macros, expected 12 and 14"
}

set west_edge [um [$core xMin]]
set east_edge [um [$core xMax]]
set spine_west $east_edge
set spine_east $west_edge
set previous_top 0.0
dict for {channel patterns} $column_channels {
  foreach pattern $patterns side {west east} {
    set pair {}
    foreach inst $column_macros {
      if {[regexp -- $pattern [plain_name $inst]]} {
        lappend pair $inst
      }
    }
    if {[llength $pair] != 2} {
      fail "$channel $side: pattern $pattern matches [llength $pair] macros"
      continue
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair]
    lassign $pair lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "$channel $side: orientations [$lower getOrient] and [$upper getOrient], expected MX under the channel and R0 over it"
    }
    set width [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {abs($width - $channel_width) > 0.1 * $channel_width} {
      fail [format "%s %s: channel %.1f um wide, expected about %.0f" $channel $side $width $channel_width]
    }
    if {[um [$lower_box yMin]] < $previous_top - 1e-3} {
      fail "$channel $side: channels are not in order from south to north"
    }
    foreach inst $pair {
      set box [$inst getBBox]
      if {$side eq "west" && abs([um [$box xMin]] - $west_edge) > $site_width} {
        fail "[plain_name $inst] is not in the west column"
      }
      if {$side eq "east" && abs([um [$box xMax]] - $east_edge) > $site_width} {
        fail "[plain_name $inst] is not in the east column"
      }
      if {$side eq "west"} {
        set spine_west [expr {min($spine_west, [um [$box xMax]])}]
      } else {
        set spine_east [expr {max($spine_east, [um [$box xMin]])}]
      }
    }
  }
  set previous_top [um [$upper_box yMax]]
}
puts [format "spine %.2f to %.2f um" $spine_west $spine_east]

# Queue macros: in the spine's north half, pin edges facing each other.
set queue {}
foreach master $queue_masters {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend queue $inst
    }
  }
}
if {[llength $queue] != 2} {
  fail "found [llength $queue] queue macros, expected 2"
} else {
  lassign $queue upper lower
  if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
    fail "queue macros stand in [$upper getOrient] and [$lower getOrient], expected R0 over MX"
  }
  if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
    fail "queue macros do not leave a pin channel between them"
  }
  foreach inst $queue {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $spine_west || [um [$box xMax]] > $spine_east || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      fail "[plain_name $inst] is not in the spine's north half"
    }
  }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [plain_name $inst] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 10} {
        fail "[plain_name $inst] lies within $macro_halo um of $name"
      }
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside macro halos"
}

# PINS
proc pin_box {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return $box
}

set expected_south [list qm_desc_valid qm_desc_ready]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend expected_south "qm_desc_data\[$bit\]"
}
for {set bit 0} {$bit < $record_bits} {incr bit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend expected_south "qm_enq_data\[[expr {$lane * $record_bits + $bit}]\]"
  }
}
foreach bus {qm_enq_valid qm_enq_credit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend expected_south "$bus\[$lane\]"
  }
}

set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pins"
    continue
  }
  set bpin [lindex $bpins 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "$name is on $layer, outside Metal2 to Metal5"
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  switch -glob -- $name {
    qm_* {set expected south}
    reg_* {set expected north}
    default {set expected west}
  }
  if {$side ne $expected} {
    fail "$name is on the $side edge, expected $expected"
  }
  if {$side in {south north}} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $spine_west || $x > $spine_east} {
      fail [format "%s at x = %.2f um lies outside the spine" $name $x]
    }
  }
  if {$side eq "south"} {
    lappend south [list $name [expr {[$box xMin] + [$box xMax]}]]
  }
}
set south_order {}
foreach entry [lsort -integer -index 1 $south] {
  lappend south_order [lindex $entry 0]
}
if {$south_order ne $expected_south} {
  set mismatches 0
  foreach found $south_order wanted $expected_south {
    if {$found ne $wanted && $mismatches < 5} {
      fail "south pin order has $found where $wanted belongs"
      incr mismatches
    }
  }
  fail "south pins are not in the queue manager's order"
}

# Clocks, resets and scan enter at the height of the channel that leads them in.
set channel_spans {}
dict for {channel patterns} $column_channels {
  set pair {}
  foreach inst $column_macros {
    if {[regexp -- [lindex $patterns 0] [plain_name $inst]]} {
      lappend pair [$inst getBBox]
    }
  }
  if {[llength $pair] == 2} {
    set low [expr {min([[lindex $pair 0] yMax], [[lindex $pair 1] yMax])}]
    set high [expr {max([[lindex $pair 0] yMin], [[lindex $pair 1] yMin])}]
    dict set channel_spans $channel [list $low $high]
  }
}
set column_top 0
foreach inst $column_macros {
  set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
}
dict for {group names} $west_pin_groups {
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      fail "no port $name"
      continue
    }
    set box [pin_box $name]
    if {$group eq "corner"} {
      set high [$core yMax]
      set low $column_top
    } elseif {[dict exists $channel_spans $group]} {
      lassign [dict get $channel_spans $group] low high
    } else {
      continue
    }
    if {[$box yMin] < $low || [$box yMax] > $high} {
      fail "$name is not at the height of $group"
    }
  }
}

# ROUTING LAYERS
if {$signal_layers ne "Metal2-Metal5"} {
  fail "signal layers are $signal_layers, not Metal2-Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has TopMetal2, which belongs to the chip"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        fail "signal net [$net getName] runs on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Follows a clock net back through buffers and clock gates to its port.
proc clock_source {net} {
  set visited 0
  while {$net ne "NULL" && $visited < 64} {
    set port [$net get1stBTerm]
    if {$port ne "NULL"} {
      return [$port getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
    incr visited
  }
  return ""
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops [plain_name $inst]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 4]"
}

# Follows a scan net through repair buffers and delay cells to the scan
# inputs and ports that it reaches.
proc scan_reach {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $ports]
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain == 7 ? "cfg_clk" : "core_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in net"
    continue
  }
  set net [$scan_in getNet]
  set last "NULL"
  set length 0
  while {1} {
    lassign [scan_reach $net] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after [expr {$last eq "NULL" ? "scan_in" : [plain_name $last]}]"
      break
    }
    set last [lindex $next 0]
    set clock [clock_source [[$last findITerm CLK] getNet]]
    if {$clock ne $expected_clock} {
      fail "chain $chain holds [plain_name $last] clocked from '$clock', expected $expected_clock"
    }
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set net [[$last findITerm Q] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  } elseif {[string match *sync_stage1_reg [plain_name $last]]} {
    fail "chain $chain ends on the synchronizer stage [plain_name $last]"
  }
  incr chained $length
  puts "chain $chain: $length flops on $expected_clock"
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
