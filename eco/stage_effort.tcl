# SIZING BY STAGE EFFORT
# Along each failing path, every gate whose electrical effort (its load over
# the input capacitance that the path enters) lies well above the target for
# its logical effort is sized up to the smallest drive that brings it to the
# target. A path is walked from its endpoint back, so that each upsized gate's
# larger input is seen by the gate before it. This follows "Gain-based
# synthesis: enabler for correct-by-construction design" (Groeneveld),
# slides "Delay and gain" and "Tune a path for maximum speed": the delay of a
# path is least when every stage has the same effort, about 3.6.

# Logical effort by function, for static CMOS; other functions take 2.
set logical_effort {
  inv 1.0 buf 1.0 nand2 1.33 nand3 1.67 nand4 2.0 nor2 1.67 nor3 2.33 nor4 3.0
  and2 1.33 and3 1.67 and4 2.0 or2 1.67 or3 2.33 or4 3.0 xor2 4.0 xnor2 4.0
  a21oi 2.0 o21ai 2.0 a21o 2.0 o21a 2.0 a22oi 2.0 mux2 2.0
}

proc cell_function {master} {
  if {![regexp {^sg13g2_(.+)_(\d+)$} $master -> function size]} {
    return ""
  }
  return $function
}

# Drives of one function that the flow may use, smallest first.
proc function_sizes {function} {
  global dont_use_cells
  set sizes {}
  foreach cell [get_lib_cells */sg13g2_${function}_*] {
    set name [get_name $cell]
    if {[lsearch -exact $dont_use_cells $name] >= 0 || ![regexp {_(\d+)$} $name -> size]} {
      continue
    }
    lappend sizes [list $size $name]
  }
  return [lsort -integer -index 0 -unique $sizes]
}

proc net_load {pin} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)-([0-9.eE+-]+)} $report -> low high]} {
    error "stage_effort: no capacitance for the net of [get_full_name $pin]"
  }
  return $high
}

proc lib_pin_cap {master pin_name} {
  return [get_property [lindex [get_lib_pins */$master/$pin_name] 0] capacitance]
}

# Sizes up the gates of up to path_count failing paths. Returns the number of
# instances resized.
proc size_by_stage_effort {path_count target_effort threshold} {
  global logical_effort
  set resized {}
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set points [get_property $path points]
    # Pairs of input and output pin of each gate on the path, endpoint first.
    set stages {}
    for {set k [expr {[llength $points] - 1}]} {$k > 0} {incr k -1} {
      set output [get_property [lindex $points $k] pin]
      set input [get_property [lindex $points [expr {$k - 1}]] pin]
      if {[get_property $output direction] ne "output" || [get_property $input direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $output]
      if {[get_full_name $cell] ne [get_full_name [get_cells -of_objects $input]]} {
        continue
      }
      lappend stages [list $cell $input $output]
    }
    foreach stage $stages {
      lassign $stage cell input output
      set name [get_full_name $cell]
      if {[dict exists $resized $name]} {
        continue
      }
      set master [get_property $cell ref_name]
      set function [cell_function $master]
      if {$function eq "" || [string match *df* $function] || [string match dly* $function]} {
        continue
      }
      set effort 2.0
      if {[dict exists $logical_effort $function]} {
        set effort [dict get $logical_effort $function]
      }
      set pin_name [get_property $input lib_pin_name]
      set load [net_load $output]
      set gain [expr {$load / [lib_pin_cap $master $pin_name]}]
      if {$effort * $gain < $threshold * $target_effort} {
        continue
      }
      set choice ""
      foreach entry [function_sizes $function] {
        lassign $entry size candidate
        if {[lib_pin_cap $candidate $pin_name] <= [lib_pin_cap $master $pin_name]} {
          continue
        }
        set choice $candidate
        if {$effort * $load / [lib_pin_cap $candidate $pin_name] <= $target_effort} {
          break
        }
      }
      if {$choice ne ""} {
        replace_cell $cell $choice
        dict set resized $name $choice
      }
    }
  }
  return [dict size $resized]
}
