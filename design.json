{
  "top": "jxl_rf",
  "files": [
    "rtl/rf_pkg.sv",
    "rtl/rf_sync.sv",
    "rtl/rf_reset_sync.sv",
    "rtl/rf_clock_gate.sv",
    "rtl/rf_sram_256x128.sv",
    "rtl/rf_apb_regs.sv",
    "rtl/rf_cfg_cdc.sv",
    "rtl/rf_control.sv",
    "rtl/rf_input.sv",
    "rtl/rf_sigma_store.sv",
    "rtl/rf_line_buffer.sv",
    "rtl/rf_window.sv",
    "rtl/rf_patch_sad.sv",
    "rtl/rf_epf_weight.sv",
    "rtl/rf_normalize.sv",
    "rtl/rf_gaborish.sv",
    "rtl/rf_epf_pass0.sv",
    "rtl/rf_epf_pass1.sv",
    "rtl/rf_epf_pass2.sv",
    "rtl/rf_output.sv",
    "rtl/jxl_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jxl_rf_tb",
    "files": ["tb/jxl_rf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=widths",
      "+test=stalls",
      "+test=skip_border",
      "+test=saturate",
      "+test=apply",
      "+test=protocol_error +case=last",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=sigma16",
      "+test=phases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jxl_rf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/jxl_rf_func.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
