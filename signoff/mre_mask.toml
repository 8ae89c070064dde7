include = ["signoff/mre.limits.toml", "signoff/mre.common.toml"]
name = "mre-mask"
design = "build/mask/design.json"
patience = 6

# Release 1.1's port mask is a functional ECO (eco/mask/) on a copy of the
# base's routed database. make builds the patched tree in build/mask, and
# equivalence and the RTL check are against its netlist and its design file.
[files]
synth = "build/mask/1_synth.v"
odb = "build/mre_mask/6_final.odb"
gds = "build/mre_mask/6_final.gds"

# FROZEN
# Ports, pins, outline and grid stay as in the base. The mask adds logic,
# flops and leaf clock buffers, so logic and the clock tree are not held
# here. Macro places and the rest of the grid are held by
# flow/scripts/check_frozen.tcl.
[frozen]
start = "build/mre/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# 115 MHZ
[[goal]]
figure = "period_ns"
max = 8.70

# INSTANCE BUDGET
# Cells added, removed, resized or moved by the mask ECO, as a share of the
# base's 47,844 standard-cell instances that carry function (make
# base_cells), as for the 120 MHz revision.
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 47844"
max = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
