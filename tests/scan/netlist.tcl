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

# CHAIN RECORD AGAINST THE DATABASE
set record [open $::env(SCAN_CHAINS)]
set chains {}
set problems {}
set ends {}
set recorded 0
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) in \S+ out \S+ length (\d+)$} $line -> chain clock length]} {
    dict set chains $chain $length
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
  } elseif {[scan_source [[$inst findITerm SCD] getNet]] ne $previous} {
    lappend problems "$name does not follow $previous in chain $chain"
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
