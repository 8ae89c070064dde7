# ANTENNAS AFTER DETAILED ROUTE
# Detailed routing changes layers, so some nets that passed after global
# route break the rule again (69 in r12). Fill makes way for their diodes,
# and the router connects them.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $drc_report -verbose 1
}

# CHECKS
set antenna_nets [check_antennas -report_file [file rootname $drc_report]_antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "[file tail [file rootname $drc_report]]: $markers router violations, $antenna_nets antenna nets"
