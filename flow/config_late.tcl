# CONSTRAINTS
# The flow reads its own SDC, the functional one with the test inputs free. Sign-off and
# the timing views read the two mode SDCs.
set flow_sdc constraints/jxl_rf_flow.sdc
set func_sdc constraints/jxl_rf_func.sdc
set shift_sdc constraints/jxl_rf_shift.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# CLOCK TREE
set clock_buffer BUFx12f_ASAP7_75t_L
set sink_cluster_size 20
set sink_cluster_diameter 40
set sram_clock_pin clk

# Each SRAM is clocked this far ahead of the registers that write it or capture its data,
# taken at the slow corner. The lead serves the macro's 50 ps input hold and gives the read
# path the same time. At the fast corner the tree is quicker and the lead about half.
set sram_clock_lead 50
set sram_clock_levels 4

# Port register skew after the tree (cts.tcl): the inputs whose capture registers are
# clocked later, the slack below which a capture register counts, the arrival past the
# mean at the slow corner that they are brought to, the buffer and the most buffers on a
# leaf net. No input for the 1.06 GHz grade.
set port_skew_inputs {}
set port_skew_slack 0
set port_skew_target 0
set port_skew_buffer BUFx4f_ASAP7_75t_L
set port_skew_levels 0
# The delay that one port_skew_buffer adds at the slow corner, before it is measured: two
# of them moved 14 registers on three leaf nets of run 13's tree by 36.4 to 38.4 ps.
set port_skew_step 19.0
# The most that the step may take a register past the mean at either corner, in ps, and the
# setup slack beyond one step that the registers' outgoing paths must keep. Empty: not
# judged, as in the first runs of the fast grade.
set port_skew_limit ""
set port_skew_reserve ""

# Useful skew at inner endpoints after the tree (cts.tcl): how many of the worst failing
# endpoints at the slow corner are looked at, and how much more slack than the miss their
# registers' outgoing paths must keep. None for the 1.06 GHz grade.
set inner_skew_endpoints 0
set inner_skew_reserve 30

# REPAIR
# The hold margin covers the 4 to 6 ps that hold loses when the block is timed flat at the
# top, and the gap between estimated and extracted parasitics.
set cts_setup_margin 0
set cts_hold_margin 20
set route_setup_margin 0
set route_hold_margin 15
set max_buffer_percent 20

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router. M2 carries the pin access
# of every cell beside its rails, so it keeps the largest reserve for the detailed router.
set route_layer_adjustments {
    M2 0.45
    M3 0.30
    M4 0.25
    M5 0.25
    M6 0.20
    M7 0.20
}
set congestion_iterations 100
# Resistance-aware layer assignment (global_route -resistance_aware). Without it the leaf
# clock nets of the pass 0 clock lie largely on M2 and M3, and the nets of its tree detour
# round the SRAM row. On run 22's clock tree the global routes then put setup at -299.8 ps
# and hold at -248.9 ps before repair (run records 18 and 22).
set route_resistance_aware 1
# Keep-out over the band between the core's top edge (162.0 um) and the die's (164.16 um):
# no signal wire runs above 162.467 um, the top of release 1.0's abstract, in the routing
# stage and the ECO, so that a new layout of either grade drops into the released envelope.
# Without it a fast grade build ran 70 nets up to 163.949 um (run record 19). The finish
# stage takes the obstructions out again. Empty: no keep-out.
set route_top_keepout 162.467

# DETAILED ROUTE
set route_end_iteration 64

# FILL
# Decaps first, largest to smallest, then plain fillers for the gaps that remain. The
# filler placer matches each gap to the threshold implant of its neighbours, so every
# flavour in use needs its own set.
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# EXTRACTION
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# STREAM
set kit_gds {}
foreach flavor {L R SL} {
    lappend kit_gds $::env(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set gds_black_boxes fakeram.*
set picture_width 800

# VIEWS
# The height in um to which the LEF abstract's blockages reach, in place of the block's
# bounding box, which must end at or below it. Empty: the bounding box.
set views_blockage_top 162.467

# GRADE
# The fast grade's late settings (flow/grade_fast_late.tcl) follow the shared ones and
# replace those that it names. The 1.06 GHz grade has no file of its own.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] grade_$::env(GRADE)_late.tcl]
}
