set build_dir $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# LIBRARIES
# The cells' Liberty is the platform's, as in the flow and sign-off. The SRAMs
# have no fast view at -40 C, so their -55 C view stands in at the fast corner.
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# DESIGN
set design [expr {[info exists ::env(TIMING_DESIGN)] ? $::env(TIMING_DESIGN) : "$build_dir/1_synth.v"}]
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $design
  link_design mre
}

# PARASITICS
# A netlist is timed with ideal wires. A placed database gets wire estimates from the tech LEF's layer values.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# CONSTRAINTS
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc constraints/$mode.sdc
check_setup -verbose

# REPORTS
proc report_summary {title} {
  puts "\n$title"
  puts [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-6s %12.3f %12.3f %12.3f %12.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

proc report_worst_paths {} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format full_clock_expanded -digits 3
  }
}

report_summary "$mode mode, core_clk [format %.2f [get_property [get_clocks core_clk] period]] ns"
report_worst_paths

# 120 MHZ GRADE
if {$mode eq "func" && [get_property [get_clocks core_clk] period] != 8.33} {
  create_clock -name core_clk -period 8.33 [get_ports core_clk]
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
  }
  report_summary "$mode mode, core_clk 8.33 ns"
  report_worst_paths
}
