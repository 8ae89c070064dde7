set eco_dir [file normalize [file dirname [file normalize [info script]]]/..]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# ROUND 1: THE PORT MASK
# On a copy of the revision's routed database, timed on its own extraction.
set round_name $::env(ROUND_NAME)
set round_input $::env(ROUND_INPUT)
source $eco_dir/round_open.tcl

set mask_netlist $::env(MASK_NETLIST)
set scan_record $::env(SCAN_RECORD)
source $eco_dir/stage_effort.tcl
source $eco_dir/mask/edit.tcl
set placed [legalize_changed $block $before $max_displacement]
puts "$round_name: [llength $placed] new cells legalized"

# PARASITICS OF THE EDITED NETS
# Nets that the edit made or gave other pins have no true extraction. They
# get placement estimates, and every other net takes its extracted values
# again from a copy of the input's SPEF without the edited nets.
set edited_nets {}
# The SPEF's names and the database's differ in their escapes, so both are
# compared without them.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited_nets [string map {\\ ""} [$net getName]] [$net getName]
    }
  }
}
foreach iterm $mask_loads {
  set net [$iterm getNet]
  dict set edited_nets [string map {\\ ""} [$net getName]] [$net getName]
}
puts "$round_name: [dict size $edited_nets] nets edited"

proc spef_without {input output nets} {
  set channel [open $input]
  set text [read $channel]
  close $channel
  set names {}
  foreach {-> index name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $text] {
    dict set names $index [string map {\\ ""} $name]
  }
  set kept [open $output w]
  set dropped 0
  set skipping 0
  foreach line [split $text "\n"] {
    if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set skipping [expr {[dict exists $names $index] && [dict exists $nets [dict get $names $index]]}]
      incr dropped $skipping
    }
    if {!$skipping} {
      puts $kept $line
    } elseif {$line eq "*END"} {
      set skipping 0
    }
  }
  close $kept
  return $dropped
}

estimate_parasitics -placement
foreach corner {slow fast} {
  set dropped [spef_without $build_dir/${round_input}_$corner.spef $build_dir/${round_name}_kept_$corner.spef $edited_nets]
  puts "$round_name: $dropped edited nets left out of the $corner extraction"
  read_spef -corner $corner $build_dir/${round_name}_kept_$corner.spef
}
report_corners "after the edit, edited nets estimated"

# BUFFERING OF THE EDITED NETS
# Only the edited nets may be buffered; every other net keeps its wires.
set_dont_touch [get_nets *]
foreach name [dict values $edited_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK"} {
    unset_dont_touch [get_nets $name]
  }
}
repair_design
unset_dont_touch [get_nets *]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${round_name}_kept_$corner.spef
}
report_corners "after buffering the edited nets"

# SIZING
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing"

source $eco_dir/round_close.tcl
