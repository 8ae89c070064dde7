include = ["signoff/mre.limits.toml", "signoff/mre.common.toml"]
name = "mre-r120"
design = "design.json"
patience = 6

# The 120 MHz revision is made by timing ECO rounds (eco/) on a copy of the
# base's routed database. They change no function, so equivalence is proved
# against the base's synthesized netlist, copied beside the revision.
[files]
synth = "build/mre_r120/1_synth.v"
odb = "build/mre_r120/6_final.odb"
gds = "build/mre_r120/6_final.gds"

# FROZEN
# RTL, outline, macros, pins, grid and tree structure stay as in the base.
# TopMetal1 and TopVia1 carry only the grid. Macro places and the
# rest of the grid are held by flow/scripts/check_frozen.tcl.
[frozen]
start = "build/mre/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# 120 MHZ
[[goal]]
figure = "period_ns"
max = 8.33

# INSTANCE BUDGET
# Cells added, removed, resized or moved over all rounds, as a share of the
# base's standard-cell instances that carry function. The base's routed
# database (r36) holds 49,149 instances whose master has an output or two
# inputs, so fill, decap, antenna diodes and macros are left out, as they are
# from the frozen figures. A cell that is both resized and moved counts twice.
# The count must be taken again whenever the base is rebuilt.
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 49149"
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
[power]
# The bench reads the first period_ns that it is given, so the workload runs
# at the revision's period and not at design.json's 8.70 ns.
workload = "test=workload +period_ns=8.33"
