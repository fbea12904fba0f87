# SYNTHESIS
set synth_netlist $build/synth/${top}_synth.v
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# FLOORPLAN OUTLINE
# The core height is a whole number of 2.16 um steps, a multiple of the row height and of
# the M4 pitch, so an SRAM flush with the top edge has its pins on M4 tracks.
set core_utilization 0.56
set core_aspect 1.6
set core_margin 2.16
set height_step 2.16
# The outline is fixed at RTL freeze: 56% utilization of the frozen scan netlist at 1.6:1
# gave this core (4,717 sites by 592 rows), so a die of 259.038 x 164.160 um. It no longer
# follows the netlist's area; core_utilization and core_aspect stay as the plan's figures
# that the floorplan check compares with.
set fixed_core {254.718 159.840}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SRAM ROW
# West to east, one group per stage. A pair faces its pins across its channel.
set sram_groups {
    gaborish {u_gaborish_lines.u_sram0.u_ram MY}
    pass0 {u_pass0_lines.u_sram0.u_ram MY u_pass0_lines.g_pair.u_sram1.u_ram R0}
    pass1 {u_pass1_lines.u_sram0.u_ram MY u_pass1_lines.g_pair.u_sram1.u_ram R0}
    pass2 {u_pass2_lines.u_sram0.u_ram R0}
}
set channel_width 16.0
set macro_halo 1.08
set min_gap_width 14.0

# CHANNEL REGISTERS
# Only the capture and write-word registers of a pair, with the strobes that load them,
# sit in its channel beside rd_out.
set channel_register_height 37.0
set channel_registers {
    pass0 {u_pass0_lines.capture* u_pass0_lines.write_pixel* u_pass0_lines.*strobe*}
    pass1 {u_pass1_lines.capture* u_pass1_lines.write_pixel* u_pass1_lines.*strobe*}
}

# PINS
set pin_sides {
    west {pix_in_*}
    east {pix_out_*}
    south {apb_* rst_n clk test_mode scan_*}
}
set pin_layers {west M4 east M4 south M5}
set pin_size_along 0.024
set pin_size_depth 0.192
set pin_edge_clearance 2.0
set clock_pin clk

# ROUTING LAYERS
# M1 holds the cell pins, so signal routing starts on M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25

# POWER GRID
set supply_pin_layer M9
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.512 pitch 21.6 offset 4.528}
set strap_m8 {width 1.6 spacing 0.4 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 0.4 pitch 21.6 offset 4.0}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}

# Cut pitches of V6 and V7 (both 0.078) and of V8 that the kit's rule deck accepts.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
# Cells and taps fill 48% of the rows on average. A target density of 0.60 lets each stage
# gather around its SRAMs and still leaves room for repair buffers and routing.
set place_density 0.60
# 1: scan_en keeps its input delay during global placement, as released in the 1.06 GHz
# grade (global_place.tcl says why the fast grade takes it off).
set gpl_time_scan_enable 1
# 1: inputs that load no cell keep their input delay during global placement, as released in
# the 1.06 GHz grade (global_place.tcl says why the fast grade takes it off).
set gpl_time_unloaded_inputs 1
set setup_margin 0

# GRADE
# The fast grade's settings (flow/grade_fast.tcl) follow the shared ones and replace those
# that it names. The 1.06 GHz grade has no file of its own.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] grade_$::env(GRADE).tcl]
}
