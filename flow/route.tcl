source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

open_stage cts
set ::clock_tree_built 1
read_sdc $flow_sdc
set out $build/route
file mkdir $out

# GLOBAL ROUTE
if {$route_top_keepout ne ""} {
    top_keepout_create $route_top_keepout
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Every call of the global router takes the layer assignment setting, since each call sets
# it anew.
set route_options {}
if {$route_resistance_aware} {
    lappend route_options -resistance_aware
}
global_route \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/${top}_route_congestion.rpt \
    -verbose {*}$route_options
estimate_parasitics -global_routing
report_worst_slack -max > $out/${top}_route_global.rpt
report_worst_slack -min >> $out/${top}_route_global.rpt

# REPAIR
# Wire parasitics from the global routes are the first to see the real detours, so slew,
# capacitance and timing are repaired once more. Moved cells are legalized and their nets
# routed again.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $max_buffer_percent
global_route -start_incremental {*}$route_options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/${top}_route_congestion_repair.rpt {*}$route_options
estimate_parasitics -global_routing
report_worst_slack -max >> $out/${top}_route_global.rpt
report_worst_slack -min >> $out/${top}_route_global.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing to repair.
check_antennas -report_file $out/${top}_route_antenna.rpt

# FILL
# Decaps and fillers go in before detailed routing. Their M1 obstructions then stay clear
# of the routes instead of breaking spacing afterwards.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_thread_count $threads
detailed_route \
    -output_drc $out/${top}_route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

# The router's patches live only in the database until extraction drops them.
save_stage route

# REPORTS
# The global router writes its report only where it overflows, while the detailed router
# always writes one.
proc count_markers {file} {
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

set overflow 0
if {[file exists $out/${top}_route_congestion_repair.rpt]} {
    set overflow [count_markers $out/${top}_route_congestion_repair.rpt]
}
set report [open $out/${top}_route.rpt w]
puts $report "Global route overflow markers: $overflow"
puts $report "Detailed route violations: [count_markers $out/${top}_route_drc.rpt]"
close $report
utl::redirectFileAppendBegin $out/${top}_route.rpt
report_wire_length -summary -detailed_route
utl::redirectFileEnd

# TIMING WITH EXTRACTED PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${top}_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/${top}_route.spef
}
set report [open $out/${top}_route.rpt a]
foreach corner {slow fast} {
    puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report
report_clock_skew -setup -scenes slow >> $out/${top}_route.rpt
report_clock_skew -hold -scenes fast >> $out/${top}_route.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $out/${top}_route_timing.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $out/${top}_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/${top}_route_timing.rpt
report_design_area > $out/${top}_route_area.rpt
