set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

read_db $build_dir/3_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $scripts_dir/scan_controls.tcl

# PORT REGISTERS
# Every qm_ port has its register next to its pin. An input may pass two
# gates (the valid's accept term) before its flop.
proc flops_behind {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$levels > 0 && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$output getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_flops {}
foreach bterm [$block getBTerms] {
  if {![string match qm_* [$bterm getName]]} {
    continue
  }
  set levels [expr {[$bterm getIoType] eq "INPUT" ? 2 : 0}]
  set flops [lsort -unique [flops_behind [$bterm getNet] $levels]]
  if {[llength $flops] != 1} {
    error "[$bterm getName] has [llength $flops] port registers"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend port_flops [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $flops 0]]
}

# The flops go under their pins, west to east, dealt over a few rows so that
# each row holds one flop for every few pins. Like the capture registers
# below, they stay fixed through global placement and are legalized with the
# rest.
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set held_flops {}
set row 0
foreach entry [lsort -integer -index 0 $port_flops] {
  lassign $entry pin_x inst
  set x [expr {($pin_x - [[$inst getMaster] getWidth] / 2) / $site_dbu * $site_dbu}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_dbu}]
  $inst setPlacementStatus FIRM
  lappend held_flops $inst
  set row [expr {($row + 1) % $port_register_rows}]
}

# SRAM CAPTURE REGISTERS
# Every read is captured at the macro's pin edge with no logic in that cycle,
# so the flop that each DOUT bit drives goes in the first rows of the channel
# in front of that pin. Global placement would otherwise pull it toward the
# spine, where its outputs go.
set capture_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set macro_box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set row 0
  foreach iterm [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [$inst getITerms]] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flops [lsearch -all -inline -not -exact [lsort -unique [flops_behind [$iterm getNet] 0]] $inst]
    if {[llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
      continue
    }
    if {[llength $flops] != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $flops] flops, not one capture register"
    }
    set flop [lindex $flops 0]
    set pin_x [lindex [$iterm getAvgXY] 1]
    set x [expr {($pin_x - [[$flop getMaster] getWidth] / 2) / $site_dbu * $site_dbu}]
    # First whole row clear of the macro's halo, on the pin side.
    if {$pins_up} {
      set edge [expr {[$macro_box yMax] + round($macro_halo * $dbu)}]
      set y [expr {[$core yMin] + (($edge - [$core yMin] + $row_dbu - 1) / $row_dbu + $row) * $row_dbu}]
    } else {
      set edge [expr {[$macro_box yMin] - round($macro_halo * $dbu)}]
      set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_dbu - 1 - $row) * $row_dbu}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend held_flops $flop
    incr capture_count
    set row [expr {($row + 1) % $capture_register_rows}]
  }
}
puts "held [llength $port_flops] port registers and $capture_count capture registers at their pins"

# GLOBAL PLACEMENT
global_placement -density $place_density {*}$global_placement_options

foreach inst $held_flops {
  $inst setPlacementStatus PLACED
}

# CFG RESET SYNCHRONIZER
# Its only pull in global placement is cfg_rst_n, so it lands at the pin,
# about 850 um from the rest of the cfg_clk domain, and the clock tree's leaf
# that reached it had 186 ps of slew at the typical corner in r31. It moves
# to the centre of the other cfg_clk sinks, beside the register port, and
# repair buffers the reset pin's wire, which is bounded as an asynchronous
# input.
set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {[string match cfg_reset_sync.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend synchronizer_flops $inst
  }
}
set cfg_sink_x 0
set cfg_sink_y 0
set cfg_sinks 0
foreach iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $synchronizer_flops $inst] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set cfg_sink_x [expr {$cfg_sink_x + $x}]
  set cfg_sink_y [expr {$cfg_sink_y + $y}]
  incr cfg_sinks
}
if {[llength $synchronizer_flops] != 2 || $cfg_sinks == 0} {
  error "cfg reset synchronizer: [llength $synchronizer_flops] flops and $cfg_sinks other cfg_clk sinks"
}
set x [expr {$cfg_sink_x / $cfg_sinks / $site_dbu * $site_dbu}]
set y [expr {[$core yMin] + ($cfg_sink_y / $cfg_sinks - [$core yMin]) / $row_dbu * $row_dbu}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $synchronizer_flops] {
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] / $site_dbu * $site_dbu + $site_dbu}]
}
puts "moved the cfg reset synchronizer to the centre of $cfg_sinks cfg_clk sinks"

# SCAN CHAINS
source $scripts_dir/scan_stitch.tcl

# REPAIR
# Every port that switches gets its own buffer, as the chip expects of a block.
buffer_ports -inputs -outputs
set channel_split_types SIGNAL
source $scripts_dir/channel_buffers.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup
source $scripts_dir/channel_buffers.tcl
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $max_displacement
check_placement -verbose

write_db $build_dir/4_place.odb
save_image -resolution $image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/4_place.png
