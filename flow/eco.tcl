source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

set out $build/eco
file mkdir $out

# SIGN-OFF PARASITICS
# Repair stops on a design whose parasitics were read from SPEF (EST-0104, or a crash), so
# the sign-off parasitics are timed in a session of their own. It writes the figures before
# the ECO and names every endpoint that fails there.
set script $out/${top}_eco_signoff.tcl
set channel [open $script w]
puts $channel "source [file normalize $flow_dir/common.tcl]"
puts $channel "source [file normalize $flow_dir/config_late.tcl]"
puts $channel "open_stage route"
puts $channel "set ::clock_tree_built 1"
puts $channel "read_sdc $func_sdc"
foreach {corner file} $eco_spef_files {
    if {![file exists $eco_parasitics/$file]} {
        error "No sign-off parasitics at $eco_parasitics/$file"
    }
    puts $channel "read_spef -corner $corner [file normalize $eco_parasitics/$file]"
}
puts $channel {
set report [open $build/eco/${top}_eco.rpt w]
foreach corner {slow fast} {
    puts $report [format "Before, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -format end > $build/eco/${top}_eco_before.rpt
report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -format end >> $build/eco/${top}_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/eco/${top}_eco_before.rpt
}
close $channel
exec openroad -exit -no_init -threads $threads $script > $out/${top}_eco_signoff.log 2>@1

# EDITS
# Repair works from global routing estimates, with margins that cover their gap to the
# sign-off parasitics. Every signal wire is removed first, not only those of the nets that
# change. On a routed database, repair builds its trees from global routes derived from
# the wires or the stored guides, which miss some pins (RSZ-0074), and with no global
# routes at all it crashes at the first pin that it reconnects.
open_stage route
set ::clock_tree_built 1
read_sdc $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
grt::clear_route_guides
foreach net [$block getNets] {
    $net clearGuides
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_report_file $out/${top}_eco_congestion.rpt
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent

# Hold misses that repair leaves behind are named here and get a hold buffer each.
set index 0
foreach pin $eco_hold_pins {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
}

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells move.
global_route -start_incremental
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/${top}_eco_congestion.rpt
set report [open $out/${top}_eco.rpt a]
puts $report "Cells new or resized: $changed"
close $report

# ROUTING
filler_placement $fill_cells
check_placement -verbose
global_connect
set_thread_count $threads
detailed_route \
    -output_drc $out/${top}_eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
save_stage eco

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${top}_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/${top}_eco.spef
}
set report [open $out/${top}_eco.rpt a]
set channel [open $out/${top}_eco_drc.rpt]
puts $report "Detailed route violations: [regexp -all -line {^\s*violation type:} [read $channel]]"
close $channel
foreach corner {slow fast} {
    puts $report [format "After, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -violators > $out/${top}_eco_after.rpt
