read_db $::env(FROZEN_DESIGN)
set block [ord::get_db_block]

# MOVE A QUEUE MACRO ONE SITE WEST
set inst [$block findInst {desc_queue.queue_high.macro}]
if {$inst eq "NULL"} {
  error "no instance desc_queue.queue_high.macro"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 480}] $y
$inst setPlacementStatus FIRM

# CUT ONE METAL5 STRAP
set cut 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
      odb::dbSBox_destroy $box
      set cut 1
      break
    }
  }
  if {$cut} {
    break
  }
}
if {!$cut} {
  error "no Metal5 shape on VSS"
}

write_db $::env(BAD_DESIGN)
