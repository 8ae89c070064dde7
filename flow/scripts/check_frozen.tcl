set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Instance names in the database escape their brackets.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc um {block values} {
  set dbu [$block getDefUnits]
  return [lmap value $values {format %.3f [expr {$value / double($dbu)}]}]
}

proc load_block {path} {
  if {![file readable $path]} {
    error "check_frozen: cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "check_frozen: $path holds no block"
  }
  return $block
}

# Reports what one dictionary has that the other lacks or holds otherwise.
proc compare {what was now} {
  set shown 0
  set changes 0
  foreach key [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
    if {![dict exists $now $key]} {
      set words "removed, was [dict get $was $key]"
    } elseif {![dict exists $was $key]} {
      set words "added, is [dict get $now $key]"
    } elseif {[dict get $was $key] ne [dict get $now $key]} {
      set words "was [dict get $was $key], is [dict get $now $key]"
    } else {
      continue
    }
    incr changes
    if {$shown < 10} {
      fail "$what $key $words"
      incr shown
    }
  }
  if {$changes > $shown} {
    fail "$what: [expr {$changes - $shown}] more changes"
  }
}

# Shapes are compared as sets, so their order in the database is free.
proc compare_shapes {what was now} {
  foreach words {gone new} here [list $was $now] there [list $now $was] {
    set missing {}
    foreach shape [dict keys $here] {
      if {![dict exists $there $shape]} {
        lappend missing $shape
      }
    }
    if {[llength $missing] > 0} {
      fail "$what: shapes $words: [llength $missing], such as [lindex [lsort $missing] 0]"
    }
  }
}

# DATABASES
set base [load_block $::env(BASE_DESIGN)]
set revision [load_block $::env(CHECK_DESIGN)]

# MACROS
# Name, master, location and orientation of every block instance.
proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set places [plain_name $inst] \
        "[$master getName] at [um $block [$inst getLocation]] [$inst getOrient]"
    }
  }
  return $places
}

set base_macros [macro_places $base]
if {[dict size $base_macros] == 0} {
  error "check_frozen: the base database holds no macro"
}
compare macro $base_macros [macro_places $revision]

# POWER GRID
# Every wire and via of each special net, and the shapes of its pins.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set own {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict set own "$layer [um $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]" 1
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set own "pin [[$box getTechLayer] getName] [um $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]" 1
        }
      }
    }
    dict set shapes $name $own
  }
  return $shapes
}

set base_grid [grid_shapes $base]
set revision_grid [grid_shapes $revision]
if {[dict size $base_grid] == 0} {
  error "check_frozen: the base database has no special net"
}
set grid_count 0
foreach net [lsort -unique [concat [dict keys $base_grid] [dict keys $revision_grid]]] {
  if {![dict exists $revision_grid $net]} {
    fail "special net $net removed"
    continue
  }
  if {![dict exists $base_grid $net]} {
    fail "special net $net added"
    continue
  }
  set was [dict get $base_grid $net]
  incr grid_count [dict size $was]
  compare_shapes "special net $net" $was [dict get $revision_grid $net]
}

if {$failures > 0} {
  puts "check_frozen: $failures failures"
  exit 1
}
puts "check_frozen: pass, [dict size $base_macros] macros and $grid_count grid shapes as in the base"
