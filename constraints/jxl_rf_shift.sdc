# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # The clock tree will clock every SRAM about 50 ps ahead of its registers, so ideal
    # clocks carry that offset too. Without it, repair before the tree would buffer hold
    # at SRAM inputs that the tree already serves.
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "lib_pin_name == clk"]
    set_clock_latency -50 $sram_clocks
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take a wider derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Test mode opens the clock gates and bypasses the reset synchronizers. scan_en stays
# free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pix_out_valid pix_out_data[*] pix_out_last}]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# PIXEL INPUT, WEST
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_sigma[*] pix_in_last}]
set_input_delay {*}$core_side -min 0 $pixel_inputs
set_input_delay {*}$core_side -max 380 $pixel_inputs
set_output_delay {*}$core_side -min 0 [get_ports pix_in_ready]
set_output_delay {*}$core_side -max 420 [get_ports pix_in_ready]

# PIXEL OUTPUT, EAST
set_input_delay {*}$core_side -min 0 [get_ports pix_out_ready]
set_input_delay {*}$core_side -max 420 [get_ports pix_out_ready]
set pixel_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_last}]
set_output_delay {*}$core_side -min 0 $pixel_outputs
set_output_delay {*}$core_side -max 470 $pixel_outputs

# APB, SOUTH
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs

# SCAN, SOUTH
# Chains 0 to 6 shift on clk and chain 7 on pclk. scan_en reaches the flops of both clocks,
# so it is timed against both, and the crossing bounds below cover its other clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -min 0 $core_scan_in
set_input_delay {*}$core_side -max 5000 $core_scan_in
set_output_delay {*}$core_side -min 0 $core_scan_out
set_output_delay {*}$core_side -max 5000 $core_scan_out
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -max 5000 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -max 5000 [get_ports {scan_out[7]}]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$core_side -max 5000 [get_ports scan_en]
set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_side -max 5000 -add_delay [get_ports scan_en]

# RESETS
# In test mode both resets bypass their synchronizers and reach every synchronous reset
# directly, so the tester drives each as an input of the south edge: against the clock
# whose registers it reaches, with the 5 ns budget of the scan ports, setup and hold timed.
set_input_delay {*}$core_side -min 0 [get_ports rst_n]
set_input_delay {*}$core_side -max 5000 [get_ports rst_n]
set_input_delay {*}$apb_side -min 0 [get_ports apb_presetn]
set_input_delay {*}$apb_side -max 5000 [get_ports apb_presetn]

# Each synchronizer's two flops still take their reset at the asynchronous pins, but test
# mode selects the port over their output (rf_reset_sync), so in this mode no timed path
# leaves them and their recovery and removal checks bound nothing. scripts/exception_cover.tcl
# fails if a timed path leaves them in this mode.
set_false_path -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.*/RESETN}]
set_false_path -from [get_ports apb_presetn] -to [get_pins {u_apb_reset_sync.*/RESETN}]

# apb_presetn also reaches apb_pready through the port gate pready = rst_n & reset_done
# (rf_apb_regs), so pready falls in the cycle the reset asserts. At release reset_done is
# still low, so only the asserting edge passes the gate: an asynchronous assertion, which
# the two 5 ns port budgets of a timed path through the block cannot describe. Its setup
# check goes; its hold check stays. The functional bench checks
# that apb_pready is low at every pclk edge while apb_presetn is low, and that the first
# access after the release waits (test reset_apb).
set_false_path -setup -from [get_ports apb_presetn] -to [get_ports apb_pready]

# CROSSINGS
# The clocks stay asynchronous in test mode, and no chain crosses between them. Every
# path from pclk to clk ends at a synchronizer's first stage or at the shadow registers,
# which load the transfer copy at least two clk edges after the synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Every path from clk to pclk ends at the first stage of a synchronizer, which carries a
# single acknowledge or status bit. One pclk period bounds the delay that the wire adds.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
