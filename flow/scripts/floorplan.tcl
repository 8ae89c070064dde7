set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# DESIGN
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design mre
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set lanes [llength [get_ports qm_enq_valid*]]
set dbu [$block getDefUnits]

# OUTLINE
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$instance_area / $core_utilization}]
  set core_width [snap_up [expr {sqrt($core_area * $core_aspect)}] $site_width]
  set core_height [snap_up [expr {$core_width / $core_aspect}] $row_height]
}
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_urx + $die_margin_x}]
set die_height [expr {$core_ury + $die_margin_y}]
puts [format "OUTLINE instances %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $instance_area $core_width $core_height [expr {$instance_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO QUERIES
set column_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $column_master} {
    lappend column_macros $inst
  }
}
if {[llength $column_macros] != 12} {
  error "found [llength $column_macros] instances of $column_master, expected 12"
}

proc find_pair {macros pattern} {
  set found {}
  foreach inst $macros {
    # Instance names in the database escape their brackets.
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "pattern $pattern matches [llength $found] macros, expected 2"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set pairs {}
set matched {}
dict for {channel patterns} $column_channels {
  lassign $patterns west_pattern east_pattern
  dict set pairs $channel west [find_pair $column_macros $west_pattern]
  dict set pairs $channel east [find_pair $column_macros $east_pattern]
  lappend matched {*}[dict get $pairs $channel west] {*}[dict get $pairs $channel east]
}
if {[llength [lsort -unique $matched]] != 12} {
  error "channel patterns do not cover the 12 column macros exactly once"
}

# COLUMNS
set macro_master [[lindex $column_macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set column_height [expr {6 * $macro_height + 3 * $channel_width + 2 * $pair_gap}]
if {$column_height > $core_height} {
  error "core height $core_height um is short of the column's $column_height um"
}

# The column is centred, so rows run along both core edges. Pin edges face
# the channels: the macro under a channel is mirrored (MX, pins up) and the
# one over it upright (R0, pins down).
set edge_space [snap_down [expr {($core_height - $column_height) / 2}] $row_height]
set y [expr {$core_lly + $edge_space}]
set channel_spans {}
set slots {}
foreach channel {ch1 ch2 ch3} {
  set lower_y $y
  set channel_low [expr {$lower_y + $macro_height}]
  set upper_y [expr {$core_lly + [snap_up [expr {$channel_low + $channel_width - $core_lly}] $row_height]}]
  dict set channel_spans $channel [list $channel_low $upper_y]
  lappend slots [list $channel 0 MX $lower_y] [list $channel 1 R0 $upper_y]
  set column_top [expr {$upper_y + $macro_height}]
  set y [expr {$core_lly + [snap_up [expr {$upper_y + $macro_height + $pair_gap - $core_lly}] $row_height]}]
}
set west_x $core_llx
set east_x [snap_down [expr {$core_urx - $macro_width}] $site_width]

foreach slot $slots {
  lassign $slot channel index orient macro_y
  foreach side {west east} column_x [list $west_x $east_x] {
    set inst [lindex [dict get $pairs $channel $side] $index]
    place_macro -macro_name [$inst getName] -location [list $column_x $macro_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# QUEUE MACROS
set spine_llx [expr {$west_x + $macro_width}]
set spine_urx $east_x
set spine_center [expr {($spine_llx + $spine_urx) / 2}]
set queue_top $column_top
foreach master $queue_masters orient {R0 MX} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] instances of $master, expected 1"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set queue_x [snap_down [expr {$spine_center - $width / 2}] $site_width]
  set queue_y [expr {$core_lly + [snap_down [expr {$queue_top - $height - $core_lly}] $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $queue_x $queue_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set queue_top [expr {$queue_y - $queue_channel_width}]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc add_blockage {llx lly urx ury soft} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# Back-to-back gaps take no cells at all.
foreach channel {ch1 ch2} {
  set gap_low [expr {[lindex [dict get $channel_spans $channel] 1] + $macro_height}]
  set gap_high [expr {$gap_low + $pair_gap}]
  foreach column_x [list $west_x $east_x] {
    add_blockage [expr {$column_x - $macro_halo}] [expr {$gap_low - $macro_halo}] \
      [expr {$column_x + $macro_width + $macro_halo}] [expr {$gap_high + $macro_halo}] 0
  }
}

# Channel mouths keep room for the wires that leave the channel, so only
# repair buffers may go there.
dict for {channel span} $channel_spans {
  lassign $span channel_low channel_high
  add_blockage [expr {$spine_llx - $channel_mouth_depth}] $channel_low \
    [expr {$spine_llx + $channel_mouth_spine_depth}] $channel_high 1
  add_blockage [expr {$spine_urx - $channel_mouth_spine_depth}] $channel_low \
    [expr {$spine_urx + $channel_mouth_depth}] $channel_high 1
}

# SOUTH PINS
# The queue manager's order, west to east, with the enqueue lanes
# interleaved bit by bit and their valid and credit bits last.
set south_pins [list qm_desc_valid qm_desc_ready]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend south_pins "qm_desc_data\[$bit\]"
}
for {set bit 0} {$bit < $record_bits} {incr bit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend south_pins "qm_enq_data\[[expr {$lane * $record_bits + $bit}]\]"
  }
}
foreach bus {qm_enq_valid qm_enq_credit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend south_pins "$bus\[$lane\]"
  }
}

proc place_edge_pins {names edge first_x pitch layer} {
  global die_height
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set x $first_x
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set south_span [expr {([llength $south_pins] - 1) * $edge_pin_pitch}]
if {$south_span > $spine_urx - $spine_llx - 2 * $channel_mouth_depth} {
  error "south pins need $south_span um, wider than the spine"
}
set south_first [snap_down [expr {$spine_center - $south_span / 2}] $track_pitch_x]
place_edge_pins $south_pins south $south_first $edge_pin_pitch $edge_pin_layer

# NORTH PINS
# The register port sits in the spine's north-west, beside the cfg clock.
set north_pins [list reg_req reg_write]
foreach {bus width} {reg_addr 10 reg_wdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend north_pins "$bus\[$bit\]"
  }
}
lappend north_pins reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "reg_rdata\[$bit\]"
}
set north_first [snap_up [expr {$spine_llx + $channel_mouth_depth}] $track_pitch_x]
place_edge_pins $north_pins north $north_first $edge_pin_pitch $edge_pin_layer

# WEST PINS
dict for {group names} $west_pin_groups {
  if {$group eq "corner"} {
    set center [expr {($column_top + $core_ury) / 2}]
  } else {
    set center [expr {[tcl::mathop::+ {*}[dict get $channel_spans $group]] / 2}]
  }
  set y [snap_down [expr {$center - ([llength $names] - 1) * $west_pin_pitch / 2}] $track_pitch_y]
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# SCAN FLOPS
# Scan flops go in before the power grid, since scan_replace crashes once
# the grid is built.
source $scripts_dir/scan_replace.tcl

write_db $build_dir/2_floorplan.odb
save_image -resolution $image_resolution $build_dir/2_floorplan.png
