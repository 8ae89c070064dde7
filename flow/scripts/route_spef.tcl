set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(SPEF_STAGE)
set_thread_count 4

# SPEF OF A ROUTED DATABASE
# Extraction is nominal. Each corner's SPEF scales every capacitance, ground
# and coupling alike, by its unit, as sign-off scales its own, and keeps the
# resistance as extracted.
read_db $build_dir/$stage.odb
foreach lib $slow_libs {
  read_liberty $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_nominal.spef

set nominal [open $build_dir/${stage}_nominal.spef]
set text [read $nominal]
close $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
  error "route_spef: $stage has no extracted nets or no capacitance unit of 1 PF"
}
foreach corner {slow fast} {
  set scaled [open $build_dir/${stage}_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_scale $corner] PF"]
  close $scaled
}
