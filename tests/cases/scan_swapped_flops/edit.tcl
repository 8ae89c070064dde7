read_db $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# FLOPS 100 AND 400 OF CHAIN 2
set record [open $::env(SCAN_CHAINS)]
set chain ""
set flops {}
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain == 2 && [regexp {^(100|400) (\S+)$} $line -> position name]} {
    lappend flops [$block findInst $name]
  }
}
close $record
if {[llength $flops] != 2 || "NULL" in $flops} {
  error "scan case: chain 2 has no flops at positions 100 and 400"
}

# SWAP THEIR SCAN INPUTS
lassign $flops first second
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "scan case: swapped the scan inputs of [$first getName] and [$second getName]"

write_verilog $::env(SCAN_NETLIST)
