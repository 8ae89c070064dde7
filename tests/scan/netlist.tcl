read_db $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# Follows a net back through buffers and delay cells to the flop or port that drives it.
proc scan_source {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set port [$net get1stBTerm]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
      return [scan_source [[$driver findITerm A] getNet]]
    }
    return [$driver getName]
  }
  return ""
}

# Follows a clock pin back through clock buffers, inverters and clock gates
# to the input port that drives it. Any other cell, a missing driver or a
# path longer than any clock tree (a loop) returns nothing.
proc clock_port {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set level 0} {$net ne "NULL" && $level < 64} {incr level} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# CHAIN RECORD AGAINST THE DATABASE
set record [open $::env(SCAN_CHAINS)]
set chains {}
set recorded_clocks {}
set flop_clocks {}
set problems {}
set ends {}
set recorded 0
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) in \S+ out \S+ length (\d+)$} $line -> chain clock length]} {
    dict set chains $chain $length
    dict set recorded_clocks $chain $clock
    set position 0
    set previous "scan_in\[$chain\]"
    continue
  }
  if {![regexp {^(\d+) (\S+)$} $line -> index name] || ![info exists chain] || $index != $position} {
    error "scan netlist: unparsed line in the chain record: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    lappend problems "$name of chain $chain is no scan flop in the database"
  } else {
    if {[scan_source [[$inst findITerm SCD] getNet]] ne $previous} {
      lappend problems "$name does not follow $previous in chain $chain"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      lappend problems "$name of chain $chain has a clock that traces to no port"
    } else {
      dict lappend flop_clocks $chain $name $port
    }
  }
  set previous $name
  dict set ends $chain $name
  incr position
  incr recorded
  if {$position > [dict get $chains $chain]} {
    lappend problems "chain $chain holds more flops than its length"
  }
}
close $record

# ONE CLOCK PER CHAIN
# A flop of the other clock races its neighbours in shift, so every flop must
# be on the clock that its chain's record names.
dict for {chain pairs} $flop_clocks {
  set clock [dict get $recorded_clocks $chain]
  set ports [lsort -unique [dict values $pairs]]
  if {[llength $ports] == 1 && $ports ne $clock} {
    lappend problems "chain $chain is recorded on $clock and its flops are on $ports"
    continue
  }
  foreach {name port} $pairs {
    if {$port ne $clock} {
      lappend problems "chain $chain mixes clocks: $name on $port"
    }
  }
}

dict for {chain end} $ends {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [scan_source [$port getNet]] ne $end} {
    lappend problems "scan_out\[$chain\] is not driven by $end"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set total [tcl::mathop::+ {*}[dict values $chains]]
if {[dict size $chains] != 8 || $total != $recorded || $total != $scan_flops} {
  lappend problems "[dict size $chains] chains of total length $total, $recorded recorded flops, $scan_flops scan flops in the database"
}
if {[llength $problems] > 0} {
  error "scan netlist: [llength $problems] problems: [join [lrange $problems 0 9] {; }]"
}
puts "scan netlist: chains of [dict values $chains] flops follow the database, which has $scan_flops scan flops"
puts "scan netlist: every chained flop traces to the clock port of its chain ([dict values $recorded_clocks])"

# NETLIST WITHOUT PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]] || [string match -nocase *tap* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
