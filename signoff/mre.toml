include = ["signoff/mre.limits.toml", "signoff/mre.common.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/mre/1_synth.v"
odb = "build/mre/6_final.odb"
gds = "build/mre/6_final.gds"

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
