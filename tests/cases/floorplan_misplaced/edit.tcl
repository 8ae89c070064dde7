read_db $::env(PLACED_DESIGN)
set block [ord::get_db_block]

# SWAP TWO SOUTH PINS
set valid [[lindex [[$block findBTerm qm_desc_valid] getBPins] 0] getBBox]
set ready [[lindex [[$block findBTerm qm_desc_ready] getBPins] 0] getBBox]
set valid_x [expr {([$valid xMin] + [$valid xMax]) / 2000.0}]
set ready_x [expr {([$ready xMin] + [$ready xMax]) / 2000.0}]
place_pin -pin_name qm_desc_valid -layer Metal4 -location [list $ready_x 0] -pin_size {0.2 0.8} -force_to_die_boundary
place_pin -pin_name qm_desc_ready -layer Metal4 -location [list $valid_x 0] -pin_size {0.2 0.8} -force_to_die_boundary

# TURN A BANK MACRO PINS DOWN
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX" && [regexp {banks?\\?\[0} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

write_db $::env(BAD_DESIGN)
