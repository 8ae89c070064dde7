# Clock arrivals are the late ones at the slow corner and the early ones at
# the fast corner, with the derates of the mode SDC.
set report [open $clock_report w]

proc clock_register_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "direction == input"] {
    if {[get_property $pin is_clock] && [get_property [get_cells -of_objects $pin] ref_name] ni $::sram_masters} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrivals {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# INSERTION DELAY
puts $report [format "%-10s %7s %-6s %8s %8s %8s %8s" clock sinks corner min mean max spread]
foreach clock {core_clk cfg_clk} {
  set pins [clock_register_pins $clock]
  lassign [arrivals $pins] slow fast
  foreach corner {slow fast} values [list $slow $fast] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set means($clock,$corner) [mean $values]
    puts $report [format "%-10s %7d %-6s %8.3f %8.3f %8.3f %8.3f" $clock [llength $pins] $corner \
      $low $means($clock,$corner) $high [expr {$high - $low}]]
  }
}

# QUEUE MANAGER PORT REGISTERS
set port_clock_pins {}
foreach pin [get_pins -quiet [sta::get_fanout -from [get_ports {qm_desc_valid qm_desc_data* qm_enq_credit*}] -endpoints_only -flat]] {
  lappend port_clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
}
foreach pin [get_pins -quiet [get_fanin -to [get_ports {qm_desc_ready qm_enq_valid* qm_enq_data*}] -startpoints_only -flat]] {
  lappend port_clock_pins $pin
}
set port_clock_pins [lsort -unique $port_clock_pins]
if {[llength $port_clock_pins] == 0} {
  error "report_clock: no qm_ port registers found"
}
lassign [arrivals $port_clock_pins] slow fast
puts $report "\nqm_ port registers: [llength $port_clock_pins], arrival against the core_clk register mean"
puts $report [format "%-6s %8s %8s %8s" corner min max worst]
foreach corner {slow fast} values [list $slow $fast] {
  set low [expr {[tcl::mathfunc::min {*}$values] - $means(core_clk,$corner)}]
  set high [expr {[tcl::mathfunc::max {*}$values] - $means(core_clk,$corner)}]
  puts $report [format "%-6s %8.3f %8.3f %8.3f" $corner $low $high [expr {max(abs($low), abs($high))}]]
}

# SRAM CLOCK OFFSET
# Positive offsets are the time by which the SRAM clock leads the mean of
# the registers that capture its read data.
puts $report "\nSRAM clock pins, lead on their capture registers"
puts $report [format "%-52s %9s %9s %8s" pin slow_lead fast_lead captures]
set srams {}
foreach master $sram_masters {
  lappend srams {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
foreach inst $srams {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set captures {}
  foreach pin [get_pins -quiet [sta::get_fanout -from $outputs -endpoints_only -flat]] {
    lappend captures [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  }
  set captures [lsort -unique $captures]
  if {[llength $captures] == 0} {
    error "report_clock: no capture registers behind [get_full_name $inst]"
  }
  lassign [arrivals $captures] capture_slow capture_fast
  foreach name $sram_clock_pins {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"]
    if {$pin eq ""} {
      continue
    }
    lassign [arrivals [list $pin]] sram_slow sram_fast
    puts $report [format "%-52s %9.3f %9.3f %8d" [get_full_name $pin] \
      [expr {[mean $capture_slow] - $sram_slow}] [expr {[mean $capture_fast] - $sram_fast}] [llength $captures]]
  }
}
close $report
puts [read [open $clock_report]]
