yosys -import

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

read_liberty -lib $stdcell_lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "flow/rtl.f"}]
read_slang -f $rtl_list --top mre -D SYNTHESIS --ignore-assertions
hierarchy -check -top mre

# GENERIC SYNTHESIS
synth -top mre -flatten -noabc
opt -purge

# FLIP-FLOPS
# Flops are named after the register bit they drive, so that equivalence and the scan chain record match the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
# The logic is mapped against 8.33 ns, the later 120 MHz grade, because its timing ECO can resize but not restructure.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $stdcell_lib {*}$dont_use_args -constr $build_dir/abc.constr -D 8330 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# TIE CELLS
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# CHECKS
tee -o $build_dir/synth_check.txt check -mapped
check -assert -mapped
select -assert-min 1 t:sg13g2_slgcp_1

# OUTPUT
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -o $build_dir/synth_stat.txt stat -liberty $stdcell_lib

# CELL COUNT
proc cell_count {label selection} {
  set text [tee -q -s result.string stat -liberty $::stdcell_lib {*}$selection]
  if {![regexp {(\d+)\s+\S+\s+cells\n} $text -> cells] || ![regexp {Chip area for module '\\mre': ([0-9.]+)} $text -> area]} {
    error "no cell count in the statistics of $selection"
  }
  return [format "%-24s %8d %12.1f" $label $cells $area]
}

set summary [open $build_dir/synth_cells.txt w]
puts $summary [format "%-24s %8s %12s" group cells area_um2]
puts $summary [cell_count "standard cells" {t:sg13g2_*}]
puts $summary [cell_count "without buffers" {t:sg13g2_* t:sg13g2_buf_* %d}]
puts $summary [cell_count "without buffers, ties" {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d}]
puts $summary [cell_count "buffers" {t:sg13g2_buf_*}]
puts $summary [cell_count "ties" {t:sg13g2_tie*}]
puts $summary [cell_count "flip-flops" {t:sg13g2_dfrbp* t:sg13g2_sdf* %u}]
close $summary
