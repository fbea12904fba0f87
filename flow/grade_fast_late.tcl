# Settings of the 1.15 GHz grade (make GRADE=fast, clk 870 ps) for the clock tree stage and
# later. Sourced at the end of config_late.tcl and config_eco.tcl, so each setting here
# replaces the shared one. The 1.06 GHz grade never reads this file.

# PORT REGISTER SKEW
# The path from pix_out_ready into the output stage's store is the worst port path: its
# capture registers were clocked about 18 ps ahead of the mean at SS in release 1.0, and
# with the early derate 46.5 ps ahead of the late mean that the budget counts from. They
# are brought to 20 ps past the mean, within the clock check's 43.5 ps at 870 ps. The first
# clock tree run of this grade (run record 15) moved them and then read its worst path from
# pix_in_valid into u_input.bank_used[0], whose capture register was clocked 12 ps ahead of
# the mean, so the pixel inputs of the west edge are named too.
set port_skew_inputs {pix_out_ready pix_in_valid pix_in_last pix_in_data[*] pix_in_sigma[*]}
set port_skew_slack 30
set port_skew_levels 3
set port_skew_target 20
# Run 16c tried a target of 30 ps with a limit of 38 ps and a reserve of 10 ps on run 16b's
# placement: the limit took the buffer off the leaf net of the worst u_input.bank_used
# registers again, which stayed 13.9 ps past the mean, so the step missed its aim. The
# grade keeps the step of run 16b, with neither limit nor reserve judged.
set port_skew_limit ""
set port_skew_reserve ""

# ECO SPLIT STEP
# A split's copy loads the nets that feed the driver it copies. On the worst port path of
# release 1.0 that cost 13 ps (+24.0 to +11.0 ps), so no split here takes load onto a net
# whose worst path has less than 30 ps of setup slack at SS.
set eco_split_input_slack 30

# USEFUL SKEW AT INNER ENDPOINTS
# In the first clock tree run of this grade (run record 15), u_pass1.skip_slot missed by
# 41.3 ps on a path from u_cfg_cdc.shadow, launched at 340.5 ps and captured at 256.7 ps at
# SS. The 200 worst failing endpoints before repair are looked at.
set inner_skew_endpoints 200
set inner_skew_reserve 30
