set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
set_thread_count $route_threads

# ROUTE AN ECO ROUND
# The round's cells are placed and legal, and the nets that it changed have
# lost their wires and have new global routes; every other net keeps its
# wires, so that its extracted values stay as the round judged them, unless
# the router rips it up to clear a violation. Routing every wire again on
# the same guides moved round 1's worst path by 0.46 ns at 8.33 ns (two
# unchanged nets of 590 and 975 um gained 0.06 pF each); routing only the
# changed nets moved it by 0.20 ns, through one unchanged net that the
# router redrew (0.165 to 0.284 pF).
# An incremental detailed route stopped on the pin of an unchanged cell
# (DRT-1231) in the base's eco stage in r12 and r13. Each route runs in a
# session of its own; where it stops so, the nets of the pins that it names
# lose their wires too and the route runs again, up to four times.
set route_retries 4
set release_pins {}
set log $build_dir/${output}_detail_route.log
for {set attempt 1} {1} {incr attempt} {
  set ::env(ROUTE_RELEASE_PINS) [join $release_pins]
  file delete $build_dir/$output.odb
  set failed [catch {exec openroad -no_init -exit $scripts_dir/eco_detail_route.tcl |& tee $log >@ stdout}]
  if {!$failed && [file exists $build_dir/$output.odb]} {
    break
  }
  set text [read [set channel [open $log]]]
  close $channel
  set stopped [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $stopped] == 0} {
    error "eco_route: the detailed route of $output failed; see $log"
  }
  if {$attempt > $route_retries} {
    error "eco_route: the detailed route of $output still stopped on DRT-1231 after $route_retries retries"
  }
  foreach {line pin} $stopped {
    lappend release_pins $pin
  }
  puts "eco_route: attempt $attempt stopped on DRT-1231 at [join $release_pins {, }]; their nets lose their wires"
}

# CHECKS AND PARASITICS
read_db $build_dir/$output.odb
source $scripts_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set ::env(SPEF_STAGE) $output
exec openroad -no_init -exit $scripts_dir/route_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${output}_$corner.spef
}
report_corners "$output, routed and extracted"
