# Constraints of the implementation flow: placement, clock tree, routing and ECO.
#
# The flow times the functional mode with the test inputs left free, so that one set of
# repairs serves both sign-off modes. Placement then buffers scan_en like any other input,
# and hold repair sees the shift paths from each register's output to the next scan input.
# Sign-off still times each mode alone: jxl_rf_func.sdc holds the test inputs low by case
# analysis and jxl_rf_shift.sdc holds test_mode high.
source [file join [file dirname [file normalize [info script]]] jxl_rf_func.sdc]

# MODE
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# SCAN, SOUTH
# The flow times scan ports at the functional period with the budgets of the pixel ports.
# That is tighter than the shift mode's 10 ns, so a shift path that meets it meets shift.
# test_mode is static in every mode and has no input delay: its nets are repaired for slew,
# capacitance and fanout, but no path starts at it.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -min 0 $core_scan_in
set_input_delay {*}$core_side -max 380 $core_scan_in
set_output_delay {*}$core_side -min 0 $core_scan_out
set_output_delay {*}$core_side -max 470 $core_scan_out
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -max 5000 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -max 5000 [get_ports {scan_out[7]}]

# scan_en reaches every register of both clocks through a buffer tree of its own, about
# 480 ps deep at SS after placement (first placement with this SDC, at a 380 ps budget).
# Shift mode gives it half of a 10 ns period, so the flow times it against clk from the
# clock edge and leaves repair to its slew, capacitance and fanout. Its paths to the pclk
# registers are crossings, bounded by the functional SDC at one pclk period with no hold
# check, which suits an input that is steady for a whole test.
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$core_side -max 0 [get_ports scan_en]
