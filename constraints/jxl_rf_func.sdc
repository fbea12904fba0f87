# CLOCKS
# The clk period in ps is CLK_PERIOD_PS from the environment: a sign-off mode's vars, or
# make's GRADE for the flow. Unset, it is 943, the 1.06 GHz grade; the 1.15 GHz grade sets
# 870. Every clk-bound figure below takes it from clk_period.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 943}]
create_clock -name clk -period $clk_period [get_ports clk]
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
# Functional mode holds the test inputs low, so the chains are idle and scan_out is 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# RESETS
# Both resets assert asynchronously at their synchronizers and at the port gates of
# pix_in_ready, pix_out_valid and apb_pready. Each is bounded to one period of its own
# clock and has no hold check, since its release is resynchronized.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000
set_false_path -hold -from [get_ports apb_presetn]

# CROSSINGS
# The clocks are asynchronous. Every path from pclk to clk ends at a synchronizer's first
# stage or at the shadow registers, which load the transfer copy at least two clk edges
# after the synchronized request. One clk period therefore bounds the copy's skew against
# the request.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Every path from clk to pclk ends at the first stage of a synchronizer, which carries a
# single acknowledge or status bit. One pclk period bounds the delay that the wire adds.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
