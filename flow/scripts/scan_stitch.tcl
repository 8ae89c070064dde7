set block [ord::get_db_block]
set core_chains 7

# Follows a net back through buffers and clock gates to the port that drives it.
proc source_port {net} {
  set port [$net get1stBTerm]
  if {$port ne "NULL"} {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [source_port [$input getNet]]
      }
    }
  }
  return ""
}

# Orders flops along a loop that runs east through the lower half of the group and back west through the upper half.
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set east [queue_run [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]] east]
  set west [queue_run [lsort -real -decreasing -index 1 [lrange $by_y $half end]] west]
  set order {}
  foreach flop [concat $east $west] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# The flops between the queue macros are reached only round the lower
# macro's ends, so they form one run that the chain enters and leaves from
# beyond the end it meets next, never straight over the macro.
proc queue_run {flops direction} {
  upvar #0 queue_channel channel
  if {[llength $channel] == 0} {
    return $flops
  }
  lassign $channel llx urx lly ury
  set run {}
  set rest {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      lappend run $flop
    } else {
      lappend rest $flop
    }
  }
  if {[llength $run] == 0} {
    return $flops
  }
  set index 0
  foreach flop $rest {
    set x [lindex $flop 1]
    incr index
    if {($direction eq "east" && $x >= $urx) || ($direction eq "west" && $x <= $llx)} {
      break
    }
  }
  set run [lsort -real [expr {$direction eq "east" ? "-decreasing" : "-increasing"}] -index 1 $run]
  return [linsert $rest $index {*}$run]
}

# QUEUE CHANNEL
# Between the queue macros, within the span of the narrower one.
set queue_channel {}
set queue_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $queue_masters} {
    lappend queue_boxes [$inst getBBox]
  }
}
if {[llength $queue_boxes] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $queue_boxes] lower upper
  set queue_channel [list [expr {max([$lower xMin], [$upper xMin])}] [expr {min([$lower xMax], [$upper xMax])}] \
    [$lower yMax] [$upper yMin]]
}

# SCAN FLOPS BY CLOCK
set domains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  set data_in [$inst findITerm SCD]
  if {$data_in eq "NULL"} {
    continue
  }
  if {[$data_in getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# CHAIN ORDER
# Core flops are cut into bands from south to north, matching the west pins of chains 0 to 6.
set chains {}
set core_flops [lsort -real -index 2 [dict get $domains core_clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [list cfg_clk [serpentine [dict get $domains cfg_clk]]]

# A chain must not end on a synchronizer's first stage, which would then drive scan_out as well as its second stage.
set ordered {}
foreach entry $chains {
  lassign $entry clock flops
  set end [expr {[llength $flops] - 1}]
  for {set k $end} {$k >= 0} {incr k -1} {
    if {![string match *sync_stage1_reg [[lindex $flops $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan_stitch: a $clock chain holds only synchronizer first stages"
  }
  set flops [lreplace $flops $k $k]
  lappend flops [lindex [lindex $entry 1] $k]
  lappend ordered [list $clock $flops]
}

# STITCH
set record [open $::env(BUILD_DIR)/scan_chains.txt w]
set chain 0
foreach entry $ordered {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  puts $record "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops]"
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    puts $record "$position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low, so its tie cell goes once the port is moved to the chain's last flop.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  incr chain
}
close $record

# CHECK
set lengths {}
set problems {}
set chain 0
foreach entry $ordered {
  lassign $entry clock flops
  if {$chain < $core_chains} {
    lappend lengths [llength $flops]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] ne $previous} {
      lappend problems "[$inst getName] does not follow its predecessor in chain $chain"
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend problems "[$inst getName] has SCE off scan_en"
    }
    if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
      lappend problems "[$inst getName] is not clocked by $clock"
    }
    set previous [[$inst findITerm Q] getNet]
  }
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $previous} {
    lappend problems "scan_out\[$chain\] is not driven by the last flop of its chain"
  }
  if {[string match *sync_stage1_reg [[lindex $flops end] getName]]} {
    lappend problems "chain $chain ends on [[lindex $flops end] getName]"
  }
  incr chain
}
foreach inst [$block getInsts] {
  set data_in [$inst findITerm SCD]
  if {$data_in ne "NULL" && [$data_in getNet] eq "NULL"} {
    lappend problems "[$inst getName] is in no chain"
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "core chain lengths $lengths are not balanced"
}
if {[llength $problems] > 0} {
  error "scan_stitch: [llength $problems] failed checks: [join [lrange $problems 0 9] {; }]"
}
puts "scan_stitch: chains of $lengths core_clk flops and [llength [lindex $ordered end 1]] cfg_clk flops"
