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

# SCAN CONTROLS
# The flow leaves scan_en and test_mode free, so that repair buffers their
# fanout and fixes hold on the shift paths. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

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
# each row holds one flop for every few pins. They stay fixed through global
# placement and are legalized with the rest.
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set row 0
foreach entry [lsort -integer -index 0 $port_flops] {
  lassign $entry pin_x inst
  set x [expr {($pin_x - [[$inst getMaster] getWidth] / 2) / $site_dbu * $site_dbu}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_dbu}]
  $inst setPlacementStatus FIRM
  set row [expr {($row + 1) % $port_register_rows}]
}

# GLOBAL PLACEMENT
global_placement -density $place_density {*}$global_placement_options

foreach entry $port_flops {
  [lindex $entry 1] setPlacementStatus PLACED
}

# SCAN CHAINS
source $scripts_dir/scan_stitch.tcl

# REPAIR
# Every port that switches gets its own buffer, as the chip expects of a block.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_place.odb
save_image -resolution $image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/4_place.png
