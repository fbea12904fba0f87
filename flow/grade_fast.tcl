# Settings of the 1.15 GHz grade (make GRADE=fast, clk 870 ps). Sourced at the end of
# config.tcl, config_late.tcl and config_eco.tcl, so each setting here replaces the shared
# one in every stage that reads it. The 1.06 GHz grade never reads this file.

# PORT REGISTER SKEW
# The path from pix_out_ready into the output stage's store is the worst port path: its
# capture registers were clocked about 18 ps ahead of the mean at SS in release 1.0, and
# with the early derate 46.5 ps ahead of the late mean that the budget counts from. They
# are brought to 20 ps past the mean, within the clock check's 43.5 ps at 870 ps.
set port_skew_inputs {pix_out_ready}
set port_skew_slack 30
set port_skew_target 20
set port_skew_levels 3
