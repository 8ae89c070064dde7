# CLOSE A ROUND
# Sourced by each round after its setup sizing, with round_name set.

# ELECTRICAL
# Drivers over a slew or capacitance limit, and of macro inputs over the
# eco stage's target, are sized up on the extraction.
source $eco_dir/electrical.tcl
puts "$round_name: [upsize_electrical 3 $macro_slew_target] drivers sized up for slew or capacitance"

# HOLD ON THE EXTRACTION
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_setup_margin
report_corners "after repair on the extraction"

# Removes the wires of every signal net on the given cells, so that the
# router draws them again, and returns the number of nets.
proc release_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# LEGALIZE
# Only new and resized cells move; every other cell is locked meanwhile. The
# nets of those cells lose their wires and are routed globally again; every
# other net keeps its wires.
set changed [legalize_changed $block $before $max_displacement]
puts "$round_name: wires of [release_nets $changed] nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/6_${round_name}_congestion.rpt
check_placement -verbose
puts "$round_name: [llength $changed] cells new or resized"
write_db $build_dir/6_${round_name}_placed.odb
