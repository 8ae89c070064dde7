set eco_dir [file normalize [file dirname [file normalize [info script]]]/..]
set scripts_dir [file normalize $eco_dir/../flow/scripts]
source $scripts_dir/../settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $route_threads

# REPAIR ROUND AFTER THE MASK
# On the previous round's routed database and its extraction, where every
# wire of the mask is drawn. The revision's rounds lost 0.20 to 0.30 ns from
# a repair's extraction to its route, so rounds follow until the routed
# extraction passes.
set round_name $::env(ROUND_NAME)
set round_input $::env(ROUND_INPUT)
source $eco_dir/round_open.tcl
source $eco_dir/stage_effort.tcl

# CENTRAL REGISTER DRIVE
# Each central register drives its bit to the five walkers and to the
# read-back gate: 0.30 to 0.35 pF once routed, against the 0.30 pF limit of
# sdfrbpq_1. In r21 round 2 sized the 22 that its extraction read over the
# limit, and its route then put port_disable[25]_reg/Q at the limit on that
# extraction and at 303 fF in sign-off's (r23). Every central register is
# therefore the 2 size (0.60 pF) from the first repair round on; the cells
# are new, so this adds nothing to the instance budget.
set central 0
foreach cell [get_cells -quiet *port_disable*_reg] {
  incr central
  if {[get_property $cell ref_name] eq "sg13g2_sdfrbpq_1"} {
    replace_cell $cell sg13g2_sdfrbpq_2
  }
}
if {$central != 52} {
  error "$round_name: $central central mask registers, 52 expected"
}
puts "$round_name: 52 central registers at sg13g2_sdfrbpq_2"
report_corners "after the central registers' size"

repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup"
report_corners "after sizing on the extraction"

source $eco_dir/round_close.tcl
