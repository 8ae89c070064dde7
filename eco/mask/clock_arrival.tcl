set scripts_dir [file normalize [file dirname [file normalize [info script]]]/../../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

# CLOCK AT THE MASK'S FLOPS
# Late arrivals at the slow corner and early ones at the fast corner, on the
# final database's extraction, against every other core_clk register.
read_db $build_dir/6_final.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

set mask_pins [get_pins -of_objects [get_cells -hierarchical *port_disable*_reg] -filter "lib_pin_name == CLK"]
if {[llength $mask_pins] != 52} {
  error "clock_arrival: [llength $mask_pins] mask flops found, 52 expected"
}
set other_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "lib_pin_name == CLK"] {
  if {[lsearch -exact $mask_pins $pin] < 0} {
    lappend other_pins $pin
  }
}

set report [open $build_dir/mask_clock.rpt w]
puts $report [format "%-22s %6s %-6s %8s %8s %8s" registers count corner min mean max]
foreach label {"port mask" "other core_clk"} pins [list $mask_pins $other_pins] {
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set values [lmap pin $pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-22s %6d %-6s %8.3f %8.3f %8.3f" $label [llength $pins] $corner \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
puts $report "\nleaf nets of the port mask's flops"
set leaves {}
foreach pin $mask_pins {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name [get_cells -of_objects $pin]]
}
dict for {net cells} $leaves {
  puts $report [format "%-40s %2d %s" $net [llength $cells] [lindex $cells 0]]
}
close $report
puts [read [set channel [open $build_dir/mask_clock.rpt]]]
close $channel
