# PORT MASK EDIT
# Adds release 1.1's port mask to a routed database: the central register
# with its write and read logic, the mask in each walker, scan and clock for
# the new flops, and a first place for every new cell. Sourced by the first
# round of each revision with block, build_dir, mask_netlist (the patched
# RTL's netlist) and scan_record (the start's chain record) set.

set db [ord::get_db]
set new_insts {}

# NETLIST HELPERS
# Instance names in the database escape the brackets of the netlist's names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "mask edit: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "mask edit: [$inst getName]/$pin is not connected"
  }
  return $net
}

set gate_count 0
set net_count 0

proc add_net {} {
  global block net_count
  incr net_count
  return [odb::dbNet_create $block mask_net_$net_count]
}

proc add_cell {master name} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "mask edit: could not create $name ($master)"
  }
  lappend new_insts $inst
  return $inst
}

proc output_pin {master} {
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getName]
    }
  }
  error "mask edit: $master has no output"
}

# A new gate on the given input nets; returns its output net.
proc gate {master inputs} {
  global gate_count
  set inst [add_cell $master mask_gate_[incr gate_count]]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [add_net]
  [$inst findITerm [output_pin $master]] connect $output
  return $output
}

# Follows a net back through buffers and delay cells to its first driver
# that is neither; returns that net.
proc net_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELL FUNCTIONS
# Output functions of the kit's cells, from the slow corner's Liberty, as Tcl
# expressions over their input pins.
proc read_functions {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set starts [regexp -all -indices -inline {cell\s*\(\s*"?sg13g2_\w+} $text]
  lappend starts [list [string length $text] 0]
  set functions {}
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set first [lindex $starts $index 0]
    set last [lindex $starts [expr {$index + 1}] 0]
    set body [string range $text $first $last]
    regexp {sg13g2_\w+} $body cell
    if {[regexp {function\s*:\s*"([^"]+)"} $body -> function] && ![string match *IQ* $function]} {
      set expression [string map {* && + || ^ ^} $function]
      regsub -all {([A-Z][A-Z0-9_]*)} $expression {$\1} expression
      dict set functions $cell $expression
    }
  }
  return $functions
}

proc evaluate {expression values} {
  dict with values {
    return [expr "($expression) ? 1 : 0"]
  }
}

# For a gate whose input pin sees a returned bitmap bit, lists the sets of
# other inputs, with values, that, forced there, give the gate's output for
# the bit at its masked value (forced). Single inputs come first, then pairs.
# Each set is a list of {pin value} pairs.
proc side_inputs {master pin forced} {
  global cell_functions
  if {![dict exists $cell_functions $master]} {
    return {}
  }
  set expression [dict get $cell_functions $master]
  set inputs [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9_]*} [string map {$ ""} $expression]]]
  set others [lsearch -all -inline -not -exact $inputs $pin]
  set choices {}
  foreach side $others {
    foreach value {0 1} {
      lappend choices [list [list $side $value]]
    }
  }
  foreach first $others {
    foreach second [lrange $others [expr {[lsearch -exact $others $first] + 1}] end] {
      foreach values {{0 0} {0 1} {1 0} {1 1}} {
        lappend choices [list [list $first [lindex $values 0]] [list $second [lindex $values 1]]]
      }
    }
  }
  set sides {}
  foreach choice $choices {
    set holds 1
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
      set values {}
      set position 0
      foreach input $inputs {
        dict set values $input [expr {($row >> $position) & 1}]
        incr position
      }
      set forced_side $values
      foreach pair $choice {
        dict set forced_side {*}$pair
      }
      set forced_bit $values
      dict set forced_bit $pin $forced
      if {[evaluate $expression $forced_side] != [evaluate $expression $forced_bit]} {
        set holds 0
        break
      }
    }
    if {$holds} {
      lappend sides $choice
    }
  }
  return $sides
}

# Lists the sets of one or two inputs, with values, that force a gate's
# output to the given value whatever its other inputs are, as lists of
# {pin value} pairs.
proc forcing_sets {master value} {
  global cell_functions
  if {![dict exists $cell_functions $master]} {
    return {}
  }
  set expression [dict get $cell_functions $master]
  set inputs [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9_]*} [string map {$ ""} $expression]]]
  set choices {}
  foreach input $inputs {
    foreach forced {0 1} {
      lappend choices [list [list $input $forced]]
    }
  }
  foreach first $inputs {
    foreach second [lrange $inputs [expr {[lsearch -exact $inputs $first] + 1}] end] {
      foreach values {{0 0} {0 1} {1 0} {1 1}} {
        lappend choices [list [list $first [lindex $values 0]] [list $second [lindex $values 1]]]
      }
    }
  }
  set sets {}
  foreach choice $choices {
    set holds 1
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
      set values {}
      set position 0
      foreach input $inputs {
        dict set values $input [expr {($row >> $position) & 1}]
        incr position
      }
      foreach pair $choice {
        dict set values {*}$pair
      }
      if {[evaluate $expression $values] != $value} {
        set holds 0
        break
      }
    }
    if {$holds} {
      lappend sets $choice
    }
  }
  return $sets
}

# A net that the returned entry drives, through buffers, is no side input:
# masking there would put the gate on the return path again.
proc from_return {net} {
  foreach iterm [[net_root $net] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_half* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The loads of a net through buffers and inverters, each with the polarity
# of the net's signal at that load.
proc bit_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend loads {*}[bit_loads [pin_net $inst X] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend loads {*}[bit_loads [pin_net $inst Y] [expr {!$inverted}]]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# NEW REGISTERS
# The patched RTL's synthesized netlist names every register; those that the
# database lacks are the mask's.
proc new_registers {netlist} {
  global block
  set file [open $netlist]
  set text [read $file]
  close $file
  set names {}
  foreach {-> name} [regexp -all -inline {\n\s*sg13g2_\w+\s+\\?(\S+_reg)\s*\(} $text] {
    if {[$block findInst [db_name $name]] eq "NULL"} {
      lappend names $name
    }
  }
  return $names
}

set central {}
set copies {}
foreach name [new_registers $mask_netlist] {
  if {[regexp {^lanes\[(\d+)\]\.walker\.disable_copy\[(\d+)\]_reg$} $name -> lane bit]} {
    dict set copies $lane $bit $name
  } elseif {[regexp {port_disable\[(\d+)\]_reg$} $name -> bit]} {
    dict set central $bit $name
  } else {
    error "mask edit: new register $name is not the port mask's"
  }
}
if {[dict size $central] != 52} {
  error "mask edit: [dict size $central] central mask registers in $mask_netlist, 52 expected"
}
puts "mask edit: 52 central registers, copies in [dict size $copies] walkers"

# FLOPS
# Scan flops like every other register, reset by the core reset. They take
# the core reset's net from the acknowledge register for now; the scan step
# moves each to a nearby net of the same reset.
set reset_net [pin_net [find_inst acknowledge_reg] RESET_B]
set flops {}
proc add_flop {name data} {
  global reset_net flops
  set inst [add_cell sg13g2_sdfrbpq_1 [db_name $name]]
  set output [add_net]
  [$inst findITerm D] connect $data
  [$inst findITerm Q] connect $output
  [$inst findITerm RESET_B] connect $reset_net
  lappend flops $inst
  return $output
}

# ACCESS DECODE
# The core's access start, as the register core decodes it: the synchronized
# request high, no acknowledge and no table command open.
set request_sync [pin_net [find_inst reg_core.request_sync_reg] Q]
set acknowledge [pin_net [find_inst acknowledge_reg] Q]
set command_open [pin_net [find_inst bank_alloc.tbl_req_reg] Q]
set held_write [pin_net [find_inst held_write_reg] Q]
for {set bit 0} {$bit < 10} {incr bit} {
  set address($bit) [pin_net [find_inst "held_addr\[$bit\]_reg"] Q]
}

# The decode drives selects of 20 and 32 loads across the central register,
# so it is built of size-2 cells. A trial on the base's routed database lost
# 0.039 ns on the read path with size-1 cells (a nor4_1 took 1.2 ns).
set idle [gate sg13g2_nor2_2 [list A $acknowledge B $command_open]]
set start [gate sg13g2_and2_2 [list A $request_sync B $idle]]
set write_start [gate sg13g2_and2_2 [list A $start B $held_write]]
set read_start [gate sg13g2_nor2b_2 [list A $held_write B_N $start]]

# Word addresses 0x030 and 0x031 differ in bit 0 only.
set high_zero [gate sg13g2_nor4_2 [list A $address(9) B $address(8) C $address(7) D $address(6)]]
set low_zero [gate sg13g2_nor3_2 [list A $address(3) B $address(2) C $address(1)]]
set middle [gate sg13g2_and2_2 [list A $address(5) B $address(4)]]
set block_match [gate sg13g2_and3_2 [list A $high_zero B $low_zero C $middle]]
set write_block [gate sg13g2_and2_2 [list A $write_start B $block_match]]
set read_block [gate sg13g2_and2_2 [list A $read_start B $block_match]]
set write_low [gate sg13g2_nor2b_2 [list A $address(0) B_N $write_block]]
set write_high [gate sg13g2_and2_2 [list A $write_block B $address(0)]]
set read_low [gate sg13g2_nor2b_2 [list A $address(0) B_N $read_block]]
set read_high [gate sg13g2_and2_2 [list A $read_block B $address(0)]]

# CENTRAL REGISTER
# SG13G2 has no enable flop, so each bit holds through a load multiplexer.
for {set bit 0} {$bit < 52} {incr bit} {
  set word_bit [expr {$bit % 32}]
  set select [expr {$bit < 32 ? $write_low : $write_high}]
  set data [add_net]
  set mux [add_cell sg13g2_mux2_1 mask_gate_[incr gate_count]]
  [$mux findITerm S] connect $select
  [$mux findITerm A1] connect [pin_net [find_inst "held_wdata\[$word_bit\]_reg"] Q]
  [$mux findITerm X] connect $data
  set disable($bit) [add_flop [dict get $central $bit] $data]
  [$mux findITerm A0] connect $disable($bit)
}

# READ BACK
# Each read data register's next state is forced to 1 where the mask's bit
# is set while a read of 0x030 or 0x031 starts. Its old next state is 0
# then, because no other register decodes those addresses. The force goes in
# at the inputs of the gate that drives the register, where inputs with more
# slack than the register's own can force its output, or else at the
# register. The read multiplexer is a crossing path from the held address.
proc pin_slack {iterm} {
  set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set cell_functions [read_functions [lindex $slow_libs 0]]
set read_forced 0
set keep_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "core_rdata\[$bit\]_reg"]
  set data_pin [$flop findITerm D]
  set old_data [$data_pin getNet]
  if {$bit < 20} {
    set keep [gate sg13g2_a22oi_1 [list A1 $read_low A2 $disable($bit) B1 $read_high B2 $disable([expr {$bit + 32}])]]
  } else {
    set keep [gate sg13g2_nand2_1 [list A $read_low B $disable($bit)]]
  }
  lappend keep_nets $keep
  set driver [net_driver $old_data]
  set best {}
  set best_slack [pin_slack $data_pin]
  if {$driver ne "NULL" && [llength [$old_data getITerms]] == 2} {
    set driver_inst [$driver getInst]
    foreach set [forcing_sets [[$driver_inst getMaster] getName] 1] {
      set slack 1e9
      foreach pair $set {
        set slack [expr {min($slack, [pin_slack [$driver_inst findITerm [lindex $pair 0]]])}]
      }
      if {$slack > $best_slack} {
        set best $set
        set best_slack $slack
      }
    }
  }
  if {$best eq {}} {
    set new_data [gate sg13g2_nand2b_1 [list A_N $old_data B $keep]]
    $data_pin disconnect
    $data_pin connect $new_data
    continue
  }
  foreach pair $best {
    lassign $pair pin value
    set iterm [$driver_inst findITerm $pin]
    set net [$iterm getNet]
    if {$value == 1} {
      set forced [gate sg13g2_nand2b_1 [list A_N $net B $keep]]
    } else {
      set forced [gate sg13g2_and2_1 [list A $net B $keep]]
    }
    $iterm disconnect
    $iterm connect $forced
  }
  incr read_forced
}
puts "mask edit: read data forced at the driving gate of $read_forced of 32 registers"

# PER-WALKER COPIES
for {set lane 0} {$lane < 5} {incr lane} {
  for {set bit 0} {$bit < 52} {incr bit} {
    set source($lane,$bit) $disable($bit)
  }
  if {[dict exists $copies $lane]} {
    dict for {bit name} [dict get $copies $lane] {
      set source($lane,$bit) [add_flop $name $disable($bit)]
    }
  }
}

# MASK IN THE WALKERS
# Every load of a returned bitmap bit outside the parity trees and the scan
# path takes the mask, at the input of that gate with the larger setup slack.
# Either the bit itself is masked there, or the gate's other inputs that can
# force the output of a cleared bit (the source-port suppression's side) are.
# Placed timing showed the suppression side arriving later than the returned
# bit, 2.57 ns against 0.48 ns at one walker's gate before the clock tree,
# so the choice is made gate by gate on the input database's timing.
proc mask_input {iterm polarity source} {
  global mask_loads
  set net [$iterm getNet]
  if {$polarity == 0} {
    set masked [gate sg13g2_nor2b_1 [list A $source B_N $net]]
  } else {
    set masked [gate sg13g2_or2_1 [list A $net B $source]]
  }
  $iterm disconnect
  $iterm connect $masked
  lappend mask_loads $iterm
}

set side_count 0
set data_count 0
set mask_loads {}
for {set lane 0} {$lane < 5} {incr lane} {
  for {set bit 0} {$bit < 52} {incr bit} {
    set flop [find_inst "lanes\[$lane\].walker.low_half\[$bit\]_reg"]
    set masked 0
    foreach load [bit_loads [pin_net $flop Q] 0] {
      lassign $load iterm inverted
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_x(n)?or2} $master] || $pin eq "SCD"} {
        continue
      }
      if {[string match sg13g2_*df* $master]} {
        error "mask edit: bit $bit of lane $lane is stored by [$inst getName]/$pin"
      }
      set side {}
      set side_slack -1e9
      foreach candidate [side_inputs $master $pin $inverted] {
        set usable 1
        set slack 1e9
        foreach pair $candidate {
          set side_iterm [$inst findITerm [lindex $pair 0]]
          if {[from_return [$side_iterm getNet]]} {
            set usable 0
          }
          set slack [expr {min($slack, [pin_slack $side_iterm])}]
        }
        if {$usable && $slack > $side_slack} {
          set side $candidate
          set side_slack $slack
        }
      }
      if {$side ne {} && $side_slack > [pin_slack $iterm]} {
        foreach pair $side {
          lassign $pair side_pin side_value
          mask_input [$inst findITerm $side_pin] $side_value $source($lane,$bit)
        }
        incr side_count
      } else {
        mask_input $iterm $inverted $source($lane,$bit)
        incr data_count
      }
      incr masked
    }
    if {$masked == 0} {
      error "mask edit: bit $bit of lane $lane has no load outside the parity trees"
    }
  }
}
puts "mask edit: mask applied at $side_count side inputs and $data_count bit inputs"

# FIRST PLACES
# Each new cell goes to the weighted centroid of the nets that it joins, the
# star model of "A Network Flow Approach to Timing Driven Incremental
# Placement for ASICs" (Dutt et al., "WL and Pre-Route Delay Model"), with
# the other new cells where the last pass put them. The net into a walker's
# gate, and the read-back term into the read data's gate, count four times,
# as that section's critical nets are weighted more, so each new gate sits at
# the gate that it feeds. Nets with more than 16
# pins (selects, the core reset) pull no cell. The legalizer then finds each
# cell a free site, and only new cells move.
proc pin_xy {iterm} {
  global place
  set inst [$iterm getInst]
  if {[info exists place($inst)]} {
    return $place($inst)
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_xy $inst]
  }
  return [list $x $y]
}

set weighted {}
foreach load $mask_loads {
  dict set weighted [$load getNet] 4
}
foreach net $keep_nets {
  dict set weighted $net 4
}

proc centroid {inst} {
  global weighted place
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others $other
      }
    }
    if {[llength $others] == 0 || [llength $others] > 15} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    foreach other $others {
      lassign [pin_xy $other] x y
      set net_x [expr {$net_x + $x}]
      set net_y [expr {$net_y + $y}]
    }
    set weight [expr {[dict exists $weighted $net] ? [dict get $weighted $net] : 1.0}]
    set sum_x [expr {$sum_x + $weight * $net_x / [llength $others]}]
    set sum_y [expr {$sum_y + $weight * $net_y / [llength $others]}]
    set sum_weight [expr {$sum_weight + $weight}]
  }
  if {$sum_weight == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
}

# The first pass sees fixed cells only, so a cell that joins none waits.
foreach pass {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
  foreach inst $new_insts {
    set xy [centroid $inst]
    if {$xy ne {}} {
      set place($inst) $xy
    }
  }
}
foreach inst $new_insts {
  if {![info exists place($inst)]} {
    error "mask edit: no place for [$inst getName]"
  }
  lassign $place($inst) x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCK
# A new flop hangs on the nearest leaf net of the ungated core_clk tree that
# has a free load under the fanout limit of 8. Where none lies within 150 um,
# a leaf buffer of the same size is added beside the nearest full one, on its
# input net, which must itself have a free load.
set core_clock_net [[$block findBTerm core_clk] getNet]
set clock_fanout 8
set clock_reach [expr {150 * [$block getDbUnitsPerMicron]}]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Ungated: the net's buffer chain leads back to the clock port's net.
proc ungated {net} {
  global core_clock_net
  while {$net ne $core_clock_net} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $core_clock_net} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [ungated $net]} {
    lappend leaves $net
  }
}
puts "mask edit: [llength $leaves] ungated core_clk leaf nets"

set clock_buffers 0
proc attach_clock {flop} {
  global leaves clock_fanout clock_reach clock_buffers block
  lassign [inst_xy $flop] x y
  set best NULL
  set best_distance inf
  set full NULL
  set full_distance inf
  foreach net $leaves {
    lassign [inst_xy [clock_driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {[clock_loads $net] < $clock_fanout} {
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {$distance < $full_distance && [clock_loads [pin_net [clock_driver $net] A]] < $clock_fanout} {
      set full $net
      set full_distance $distance
    }
  }
  if {$best_distance > $clock_reach} {
    if {$full eq "NULL"} {
      error "mask edit: no leaf net or leaf buffer for [$flop getName]"
    }
    set beside [clock_driver $full]
    set buffer [add_cell [[$beside getMaster] getName] mask_clock_buffer_[incr clock_buffers]]
    set leaf [odb::dbNet_create $block mask_clock_leaf_$clock_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [pin_net $beside A]
    [$buffer findITerm X] connect $leaf
    lassign [$beside getLocation] beside_x beside_y
    $buffer setOrient R0
    $buffer setLocation $beside_x $beside_y
    $buffer setPlacementStatus PLACED
    lappend leaves $leaf
    set best $leaf
  }
  [$flop findITerm CLK] connect $best
}

foreach flop $flops {
  attach_clock $flop
}
puts "mask edit: $clock_buffers leaf buffers added"

# SCAN
# Each new flop joins the core_clk chain of the nearest chained flop, right
# after it, and takes that flop's scan enable. Chain 7 is cfg_clk's and takes
# none. The revision's chain record is rewritten.
set record [open $scan_record]
set header {}
set chain_flops {}
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) } $line -> chain clock]} {
    dict set header $chain $line
    dict set chain_clock $chain $clock
    dict set chain_flops $chain {}
  } elseif {[regexp {^\d+ (\S+)$} $line -> name]} {
    dict lappend chain_flops $chain $name
  } else {
    error "mask edit: unparsed line in $scan_record: $line"
  }
}
close $record

set reset_root [net_root $reset_net]
foreach flop $flops {
  lassign [inst_xy $flop] x y
  set best {}
  set best_distance inf
  dict for {chain names} $chain_flops {
    if {[dict get $chain_clock $chain] ne "core_clk"} {
      continue
    }
    # The last flop of a chain drives the scan output port and is passed over.
    set position -1
    foreach name [lrange $names 0 end-1] {
      incr position
      set inst [$block findInst $name]
      lassign [inst_xy $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $position $inst]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position previous
  set next [$block findInst [lindex [dict get $chain_flops $chain] [expr {$position + 1}]]]
  [$flop findITerm SCD] connect [pin_net $next SCD]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [pin_net $flop Q]
  [$flop findITerm SCE] connect [pin_net $previous SCE]
  if {[net_root [pin_net $previous RESET_B]] eq $reset_root} {
    [$flop findITerm RESET_B] disconnect
    [$flop findITerm RESET_B] connect [pin_net $previous RESET_B]
  }
  dict set chain_flops $chain [linsert [dict get $chain_flops $chain] [expr {$position + 1}] [$flop getName]]
  puts "mask edit: [$flop getName] joins chain $chain after [$previous getName]"
}

set record [open $build_dir/scan_chains.txt w]
dict for {chain names} $chain_flops {
  regsub {length \d+$} [dict get $header $chain] "length [llength $names]" line
  puts $record $line
  set position 0
  foreach name $names {
    puts $record "$position $name"
    incr position
  }
}
close $record
puts "mask edit: [llength $new_insts] cells added"
