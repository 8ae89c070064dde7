include = ["signoff/mre.limits.toml", "signoff/mre.common.toml"]
name = "mre-r120-mask"
design = "build/mask/design.json"
patience = 6

# Release 1.1's port mask is a functional ECO (eco/mask/) on a copy of the
# 120 MHz revision's routed database. make builds the patched tree in
# build/mask, and equivalence and the RTL check are against its netlist and
# its design file.
[files]
synth = "build/mask/1_synth.v"
odb = "build/mre_r120_mask/6_final.odb"
gds = "build/mre_r120_mask/6_final.gds"

# FROZEN
# The start is the 115 MHz base, so that the figures below count the timing
# rounds of the 120 MHz revision and the mask ECO together. Ports, pins,
# outline and grid stay as in the base. Macro places and the rest of the
# grid are held by flow/scripts/check_frozen.tcl.
[frozen]
start = "build/mre/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# 120 MHZ
[[goal]]
figure = "period_ns"
max = 8.33

# INSTANCE BUDGET
# All changes against the base's 47,844 standard-cell instances that carry
# function (make base_cells), the 120 MHz rounds' included.
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 47844"
max = 4.0

# MODES
# The functional SDC takes its core_clk period from CORE_CLOCK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLOCK_PERIOD = "8.33" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# POWER
# The bench reads the first period_ns that it is given, so the workload runs
# at the revision's period and not at design.json's 8.70 ns.
[power]
workload = "test=workload +period_ns=8.33"
