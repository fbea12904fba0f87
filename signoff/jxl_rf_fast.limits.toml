kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The 1.15 GHz grade of the same block. Port budgets, uncertainty and the other limits are
# those of the 1.06 GHz grade.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk", "apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["pix_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
# One pixel every four cycles at 870 ps is 287.4 Mpixel/s.
[[goal]]
figure = "bench_mpixel_per_s"
min = 287.0

[[goal]]
figure = "bench_min_latency_slack_cycles"
min = 0

# OUTLINE
# The outline of the 1.06 GHz grade, so that either grade fits the same place in the pipe.
[[goal]]
figure = "die_area_um2"
max = 42524
