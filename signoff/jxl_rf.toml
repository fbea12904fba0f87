include = ["signoff/jxl_rf.limits.toml", "signoff/jxl_rf_common.toml"]
# The 1.06 GHz grade, as released in 1.0. Its modes leave CLK_PERIOD_PS unset, so the
# functional SDC takes its default of 943 ps.
design = "design.json"
# The flat design is large, so proofs and simulations get four times the stock time-outs
patience = 4

[files]
synth = "build/jxl_rf/synth/jxl_rf_synth.v"
odb = "build/jxl_rf/final/jxl_rf_final.odb"
gds = "build/jxl_rf/final/jxl_rf.gds"

[[mode]]
name = "func"
sdc = ["constraints/jxl_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jxl_rf_shift.sdc"]
