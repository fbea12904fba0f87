source [file join [file dirname [file normalize [info script]]] common.tcl]

# The global placement stage ends where CI stops: ports buffered, cells placed globally
# and the scan chains stitched by location. Repair and legalization follow in place.tcl.
# CI's own placement (make ci-global-place, GLOBAL_PLACE_STAGE=ci_global_place) writes to a
# folder of its own and leaves out the two timing-driven passes, which take most of the
# stage's half hour. The checks that CI runs on it judge constraints, taps, the floorplan,
# pins, chains, fanout and Vt share, not slack.
set gp_stage [expr {[info exists ::env(GLOBAL_PLACE_STAGE)] ? $::env(GLOBAL_PLACE_STAGE) : "global_place"}]
if {$gp_stage ni {global_place ci_global_place}} {
    error "GLOBAL_PLACE_STAGE is global_place or ci_global_place, not $gp_stage"
}
open_stage pdn
# The flow SDC leaves scan_en free, so buffer_ports and repair_design buffer it too.
read_sdc constraints/jxl_rf_flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# PORT BUFFERS
buffer_ports

# SCAN ENABLE DURING THE TIMING-DRIVEN PASSES
# The flow SDC times scan_en against clk from the clock edge, and its tree of buffers to
# every SE pin is built only by the placement stage's repair. Halfway through global
# placement, after the pass's own repair, its paths read -1,247 ps at SS against -117 ps for
# the worst functional path (a placement stopped at the first pass's overflow), so they
# would set the worst slack that the passes weigh their nets against (below). Where
# gpl_time_scan_enable is 0, scan_en has no input delay during global placement, as
# test_mode has none: its nets are still repaired for slew, capacitance and fanout, and the
# constraints are read again in full before the stage's reports. unset_input_delay removes
# a delay only when it names the delay's clock: without -clock, as first written, it left
# scan_en timed. With scan_en untimed in effect, run 16a placed worse than with it timed
# (run record 16), so both grades now time it.
if {!$gpl_time_scan_enable} {
    unset_input_delay -clock clk [get_ports scan_en]
}

# INPUTS THAT LOAD NO CELL
# apb_paddr[1:0] and apb_pwdata[31:26] load no cell of the synthesized netlist, nor do the
# scan_in ports before the chains are stitched after global placement. OpenSTA gives such a
# port a slack of its input delay below zero, -5,000 ps for the APB inputs, while no path
# ends behind it. The resizer's slack of a net is that of its driver, so these port nets are
# the worst that the timing-driven passes find: that is the worst slack of -5 ns that both
# passes print (GPL-0106) and weigh their nets against (run record 16). Where
# gpl_time_unloaded_inputs is 0, inputs that load no cell have no input delay during global
# placement; the constraints are read again in full before the stage's reports.
if {!$gpl_time_unloaded_inputs} {
    set unloaded {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend unloaded [$bterm getName]
        }
    }
    set unloaded [lsort -dictionary $unloaded]
    puts "Inputs that load no cell, untimed during global placement: [llength $unloaded]\
        ([join $unloaded {, }])"
    foreach name $unloaded {
        foreach clock [all_clocks] {
            unset_input_delay -clock $clock [get_ports $name]
        }
    }
}

# GLOBAL PLACEMENT
# The timing-driven passes keep their repairs. They take about ten minutes each at this
# size and leave little for setup repair afterwards.
file mkdir $build/$gp_stage
if {$gp_stage eq "global_place"} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -routability_driven -density $place_density
}
source $flow_dir/scan_stitch.tcl
save_stage $gp_stage

# REPORTS
set out $build/$gp_stage
if {!$gpl_time_scan_enable} {
    read_sdc constraints/jxl_rf_flow.sdc
}
estimate_parasitics -placement
set slow [sta::find_scene slow]
set timing [open $out/${top}_global_place_timing.rpt w]
puts $timing "Worst slack at SS: [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts $timing "Total negative slack at SS: [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
close $timing
