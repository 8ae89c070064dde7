# PLACEMENT OF AN ECO
# Only the cells that an ECO adds or resizes may move; every other cell
# stays where the routed database has it.

# Each instance's master, by name.
proc record_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the cells that are new or have another master than in the
# record, with every other placed cell locked meanwhile. Returns the cells
# legalized.
proc legalize_changed {block before max_displacement} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Locks every placed cell but fill and returns them, for a step that must
# move no cell, such as the legalization of an antenna round's diodes.
proc lock_placed_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
