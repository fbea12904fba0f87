include = ["signoff/jxl_rf_fast.limits.toml", "signoff/jxl_rf_common.toml"]
# The 1.15 GHz grade of the same RTL, outline and pins. Its design description differs from
# design.json only in the clk period and target (0.870 ns), which the bench and the power
# workload read. The functional mode sets CLK_PERIOD_PS to 870 for the SDC.
design = "design_fast.json"
# The flat design is large, so proofs and simulations get four times the stock time-outs
patience = 4

[files]
synth = "build/jxl_rf_fast/synth/jxl_rf_synth.v"
odb = "build/jxl_rf_fast/final/jxl_rf_final.odb"
gds = "build/jxl_rf_fast/final/jxl_rf.gds"

[[mode]]
name = "func"
sdc = ["constraints/jxl_rf_func.sdc"]
vars = { CLK_PERIOD_PS = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/jxl_rf_shift.sdc"]
