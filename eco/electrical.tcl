# DRIVERS OVER THE ELECTRICAL LIMITS
# The driver of every pin over its slew or capacitance limit on the
# extraction is sized up one step, and the check is made again, up to the
# given number of passes. Sizing keeps the net, so the extracted wire stays
# true. Returns the number of resizes.
# A macro input is held to macro_slew_target, under its Liberty limit: in
# r17 a bank's A_DIN[41] sat at the end of 0.32 pF behind a buf_4 and read
# 0.733 ns against 0.595 after the block was routed again.
proc upsize_electrical {passes {macro_slew_target ""}} {
  set resizes 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    if {$macro_slew_target ne ""} {
      set pins {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        }
      }
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $macro_slew_target} {
          set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
          if {[llength $driver] == 1} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
          }
        }
      }
    }
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set function [cell_function $master]
      if {$function eq "" || ![regexp {_(\d+)$} $master -> size]} {
        continue
      }
      foreach entry [function_sizes $function] {
        lassign $entry bigger candidate
        if {$bigger > $size} {
          replace_cell $cell $candidate
          incr changed
          break
        }
      }
    }
    incr resizes $changed
    if {$changed == 0} {
      break
    }
  }
  return $resizes
}
