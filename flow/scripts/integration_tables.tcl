source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

read_db $::env(TABLES_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lanes [llength [get_ports qm_enq_valid*]]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Instance names in the database escape their brackets.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Writes rows as a reStructuredText simple table, the first row as its header.
proc simple_table {out rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row $rows index [lsearch -all $rows *] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$index == 0} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  puts $out "[join $lines \n]\n"
}

proc heading {out title} {
  puts $out "$title\n[string repeat ~ [string length $title]]\n"
}

# PINS BY EDGE
set edges {south {} north {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "integration_tables: [$bterm getName] has [llength $bpins] pins"
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list $x [$bterm getName] $layer]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list $x [$bterm getName] $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list $y [$bterm getName] $layer]
  } else {
    dict lappend edges east [list $y [$bterm getName] $layer]
  }
}
if {[llength [dict get $edges east]] > 0} {
  error "integration_tables: pins on the east edge"
}

proc pin_rows {pins axis} {
  set rows [list [list position port $axis layer]]
  set position 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin along name layer
    lappend rows [list $position $name [um $along] $layer]
    incr position
  }
  return $rows
}

set out [open $::env(TABLES_FILE) w]

# Enqueue pins carry their lane and bit.
heading $out "South pins, west to east"
set rows {}
foreach row [pin_rows [dict get $edges south] "x (um)"] {
  set name [lindex $row 1]
  if {[regexp {^qm_enq_data\[(\d+)\]$} $name -> index]} {
    lappend row "lane [expr {$index / $record_bits}], bit [expr {$index % $record_bits}]"
  } elseif {[regexp {^qm_enq_(valid|credit)\[(\d+)\]$} $name -> -> lane]} {
    lappend row "lane $lane"
  } elseif {[llength $rows] == 0} {
    lappend row "copy record"
  } else {
    lappend row ""
  }
  lappend rows $row
}
simple_table $out $rows

heading $out "North pins, west to east"
simple_table $out [pin_rows [dict get $edges north] "x (um)"]

heading $out "West pins, south to north"
simple_table $out [pin_rows [dict get $edges west] "y (um)"]

# SRAM PLACEMENT
heading $out "SRAM macros"
set rows [list [list instance master "x (um)" "y (um)" orientation]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend macros [list [plain_name $inst] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }
}
if {[llength $macros] != 14} {
  error "integration_tables: [llength $macros] macros, expected 14"
}
simple_table $out [concat $rows [lsort -index 0 $macros]]

# SUPPLY STRAPS
heading $out "Supply straps ($top_strap_layer)"
set rows [list [list net straps "first x (um)" "pitch (um)" "width (um)" "y (um)"]]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_strap_layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 2} {
    error "integration_tables: [llength $straps] $top_strap_layer straps on $net_name"
  }
  set first [lindex $straps 0]
  set pitch [expr {[lindex $straps 1 0] - [lindex $first 0]}]
  foreach strap $straps index [lsearch -all $straps *] {
    if {[lrange $strap 1 3] ne [lrange $first 1 3] || [lindex $strap 0] != [lindex $first 0] + $index * $pitch} {
      error "integration_tables: $net_name strap $index is off the pitch or differs in size"
    }
  }
  lappend rows [list $net_name [llength $straps] [um [lindex $first 0]] [um $pitch] [um [lindex $first 1]] \
    "[um [lindex $first 2]] to [um [lindex $first 3]]"]
}
simple_table $out $rows
close $out
