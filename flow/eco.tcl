source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

open_stage route
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set out $build/eco
file mkdir $out
set report [open $out/${top}_eco.rpt w]

# SIGN-OFF PARASITICS
foreach {corner file} $eco_spef_files {
    if {![file exists $eco_parasitics/$file]} {
        error "No sign-off parasitics at $eco_parasitics/$file"
    }
    read_spef -corner $corner $eco_parasitics/$file
}
foreach corner {slow fast} {
    puts $report [format "Before, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -violators > $out/${top}_eco_before.rpt

# STATE BEFORE THE EDITS
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets_before [$net getName] [lsort $pins]
}

# EDITS
remove_fillers
global_route -start_incremental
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
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF TOUCHED NETS
# A net is rerouted when its pins changed, or when one of its cells is new, resized or moved.
set touched {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
        dict set touched $name 1
    }
}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $report "Cells new, resized or moved: $changed_cells, nets rerouted: [dict size $touched]"

# ROUTING
global_route -end_incremental -congestion_report_file $out/${top}_eco_congestion.rpt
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
foreach corner {slow fast} {
    puts $report [format "After, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report
report_check_types -max_slew -max_capacitance -violators > $out/${top}_eco_after.rpt
