include = "signoff/jxl_rf.limits.toml"
design = "design.json"

[files]
synth = "build/jxl_rf/synth/jxl_rf_synth.v"
odb = "build/jxl_rf/final/jxl_rf_final.odb"
gds = "build/jxl_rf/final/jxl_rf.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/jxl_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jxl_rf_shift.sdc"]
