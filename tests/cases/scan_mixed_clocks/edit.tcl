read_db $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# CHAIN RECORD
set record [open $::env(SCAN_CHAINS)]
set headers {}
set members {}
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) (clock \S+ in \S+ out \S+) length \d+$} $line -> chain header]} {
    dict set headers $chain $header
    dict set members $chain {}
    continue
  }
  if {![regexp {^\d+ (\S+)$} $line -> name] || ![info exists chain]} {
    error "scan case: unparsed line in the chain record: $line"
  }
  dict lappend members $chain $name
}
close $record
if {[dict size $headers] != 8 || [llength [dict get $members 7]] < 12 || [llength [dict get $members 0]] < 101} {
  error "scan case: the record needs eight chains, chain 7 of at least 12 flops and chain 0 of at least 101"
}

# FLOP 10 OF CHAIN 7 TO POSITION 100 OF CHAIN 0
set moved [$block findInst [lindex [dict get $members 7] 10]]
set follower [$block findInst [lindex [dict get $members 7] 11]]
set target [$block findInst [lindex [dict get $members 0] 100]]
if {"NULL" in [list $moved $follower $target]} {
  error "scan case: a flop of the record is missing from the database"
}
set moved_input [[$moved findITerm SCD] getNet]
set follower_input [[$follower findITerm SCD] getNet]
set target_input [[$target findITerm SCD] getNet]
foreach inst [list $moved $follower $target] {
  [$inst findITerm SCD] disconnect
}
[$follower findITerm SCD] connect $moved_input
[$moved findITerm SCD] connect $target_input
[$target findITerm SCD] connect $follower_input
puts "scan case: [$moved getName] of chain 7 now sits between positions 99 and 100 of chain 0"

# EDITED RECORD AND DATABASE
dict set members 7 [lreplace [dict get $members 7] 10 10]
dict set members 0 [linsert [dict get $members 0] 100 [$moved getName]]
set record [open $::env(BAD_CHAINS) w]
dict for {chain header} $headers {
  puts $record "chain $chain $header length [llength [dict get $members $chain]]"
  set position 0
  foreach name [dict get $members $chain] {
    puts $record "$position $name"
    incr position
  }
}
close $record

write_db $::env(BAD_DESIGN)
