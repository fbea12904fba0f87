source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

open_stage place
read_sdc $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set out $build/cts
file mkdir $out
set report [open $out/${top}_cts.rpt w]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# their registers. Their clock pins are taken off before the tree and hung on the register
# tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set sram_nets {}
set sram_clock_registers {}
foreach sram $srams {
    set pin [$sram findITerm $sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$sram getName] has no clock net"
    }
    set registers {}
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && $master ne [$sram getMaster] && ![string match ICG* [$master getName]]} {
            lappend registers [list [$inst getName] [[$sink getMTerm] getName]]
        }
    }
    dict set sram_nets [$sram getName] [$net getName]
    dict set sram_clock_registers [$sram getName] $registers
    $pin disconnect
}
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == $sram_clock_pin"]

# TREE
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffer \
    -root_buf $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pin. Hung directly on a tree
# net, the six pins of 25 fF and their long wires slowed whole branches by up to 65 ps.
# The buffer's input joins the tree at the net of the nearest register that shared the
# SRAM's clock, or a few levels above it, wherever the lead at the slow corner over the
# registers that write the SRAM or capture its data comes closest to the wanted one.
# Arrivals are the midpoint of early and late, as the SDC's helper takes them for the
# port budgets.
proc clock_arrival {pin_name corner} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
}

proc mean_arrival {pin_names corner} {
    if {![llength $pin_names]} {
        error "An SRAM has no register on its pins"
    }
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [clock_arrival $name $corner]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# A lead chosen on incrementally updated timing once read 62 ps less when measured again,
# so every measurement here follows a full update.
proc update_clock_timing {} {
    estimate_parasitics -placement
    sta::find_timing -full_update
}

# The SRAM's own buffer already puts it a level below the registers on their leaf net,
# so the leaf net is tried only when no buffer drives it.
proc choose_sram_tap {sram buffer net} {
    global report sram_clock_pin sram_clock_lead sram_clock_levels sram_data_registers
    set name [$sram getName]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    update_clock_timing
    set reference {}
    foreach corner {slow fast} {
        dict set reference $corner [mean_arrival [dict get $sram_data_registers $name] $corner]
    }
    set chosen ""
    set chosen_miss 0
    for {set level 0} {$level <= $sram_clock_levels} {incr level} {
        set driver [$net getFirstOutput]
        set buffered [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
        if {$level > 0 || !$buffered} {
            $input connect $net
            update_clock_timing
            set leads {}
            foreach corner {slow fast} {
                lappend leads [expr {[dict get $reference $corner] - [clock_arrival $name/$sram_clock_pin $corner]}]
            }
            $input disconnect
            puts $report [format "%s from %s, level %d: %.1f ps ahead at slow, %.1f ps at fast" \
                $name [$net getName] $level {*}$leads]
            set miss [expr {abs([lindex $leads 0] - $sram_clock_lead)}]
            if {$chosen eq "" || $miss < $chosen_miss} {
                set chosen $net
                set chosen_miss $miss
            }
            if {[lindex $leads 0] > $sram_clock_lead} {
                break
            }
        }
        if {!$buffered} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $input connect $chosen
}

set clock_master [[ord::get_db] findMaster $clock_buffer]
set sram_buffers {}
foreach sram $srams {
    set pin [$sram findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found x y
    set box [$sram getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + [$clock_master getWidth]}]
    } else {
        set x [expr {[$box xMin] - 2 * [$clock_master getWidth]}]
    }
    set index [llength $sram_buffers]
    set buffer [odb::dbInst_create $block $clock_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
}
detailed_placement
update_clock_timing

set sram_data_registers {}
set sram_taps {}
foreach sram $srams buffer $sram_buffers {
    set name [$sram getName]
    set writers [get_fanin -to [get_pins "$name/addr_in* $name/wd_in* $name/ce_in $name/we_in"] \
        -startpoints_only -only_cells -flat]
    set readers [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -only_cells -flat]
    set names {}
    foreach clock_pin [get_pins -of_objects [concat $writers $readers] -filter "is_clock == 1"] {
        if {[get_property [get_cells -of_objects $clock_pin] ref_name] ne $sram_master} {
            lappend names [get_full_name $clock_pin]
        }
    }
    dict set sram_data_registers $name $names

    set pin [$sram findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best_distance 0
    foreach register [dict get $sram_clock_registers $name] {
        lassign $register inst_name pin_name
        set sink [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $sink
            set best_distance $distance
        }
    }
    if {$nearest eq ""} {
        [$buffer findITerm A] connect [$block findNet [dict get $sram_nets $name]]
        puts $report "$name: no register shared its clock net, so its buffer hangs on [dict get $sram_nets $name]"
        continue
    }
    dict set sram_taps $name [[$nearest getNet] getName]
    choose_sram_tap $sram $buffer [$nearest getNet]
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $flow_sdc

# PORT REGISTER SKEW
# The input budgets count from the mean clock arrival, so a register that captures from an
# input port and is clocked ahead of the mean loses that lead from the port path. For the
# inputs in port_skew_inputs, the registers that capture their paths with less than
# port_skew_slack of setup slack at the slow corner get clock buffers of their own, one
# leaf net at a time, until their arrival is port_skew_target past the mean at the slow
# corner or port_skew_levels buffers are in. The clock check holds port registers to 5% of
# the period around the mean, and timing repair below sees the new arrivals. Empty for the
# 1.06 GHz grade, whose tree stays as released.
if {[llength $port_skew_inputs]} {
    update_clock_timing
    set skew_mean [mean_clock_arrival clk slow]
    set skew_groups {}
    foreach end [find_timing_paths -from [get_ports $port_skew_inputs] -path_delay max -scenes slow \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
                     -slack_max $port_skew_slack] {
        set pin [get_property $end endpoint]
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            set iterm [sta::sta_to_db_pin $clock_pin]
            dict lappend skew_groups [[$iterm getNet] getName] [get_full_name $clock_pin]
        }
    }
    set skew_index 0
    set skew_undone 0
    set skew_skipped 0
    dict for {net_name pins} $skew_groups {
        set pins [lsort -unique $pins]
        set before [mean_arrival $pins slow]
        set net [$block findNet $net_name]
        # Where port_skew_reserve is set, a group whose registers' outgoing paths have less
        # setup slack than one step and the reserve keeps its clock.
        if {$port_skew_reserve ne ""} {
            set outgoing ""
            foreach pin $pins {
                foreach output [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"] {
                    set slack [get_property $output slack_max]
                    if {$slack ne "" && ($outgoing eq "" || $slack < $outgoing)} {
                        set outgoing $slack
                    }
                }
            }
            if {$outgoing ne "" && $outgoing < $port_skew_step + $port_skew_reserve} {
                incr skew_skipped
                puts $report [format "port skew: %d registers on %s kept at %.1f ps at slow, outgoing slack %.1f ps" \
                    [llength $pins] [$net getName] $before $outgoing]
                continue
            }
        }
        # Another buffer goes in only while it would end nearer the target than short of it,
        # taking its step as the last one's, and the first as port_skew_step.
        set step $port_skew_step
        for {set level 0} {$level < $port_skew_levels} {incr level} {
            set short [expr {$skew_mean + $port_skew_target - [mean_arrival $pins slow]}]
            if {$short <= 0 || $step - $short > $short} {
                break
            }
            set last [mean_arrival $pins slow]
            set last_net $net_name
            insert_buffer -buffer_cell $port_skew_buffer -net $net_name -load_pins [lmap pin $pins {sta::find_pin $pin}] \
                -buffer_name skewbuf_$skew_index -net_name skewnet_$skew_index
            # insert_buffer may append a number to the names it is given, so the new net is
            # found from the registers' clock pins.
            set new_net [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getNet]
            $new_net setSigType CLOCK
            set net_name [$new_net getName]
            incr skew_index
            update_clock_timing
            # Where port_skew_limit is set, a buffer that takes the registers further past the
            # mean than the limit at either corner is taken out again, and the registers go
            # back on the net they came from.
            if {$port_skew_limit ne "" && ([mean_arrival $pins slow] > $skew_mean + $port_skew_limit
                                           || [mean_arrival $pins fast] > [mean_clock_arrival clk fast] + $port_skew_limit)} {
                set buffer_inst [[$new_net getFirstOutput] getInst]
                set old_net [$block findNet $last_net]
                foreach iterm [$new_net getITerms] {
                    if {[$iterm getInst] ne $buffer_inst} {
                        $iterm disconnect
                        $iterm connect $old_net
                    }
                }
                odb::dbInst_destroy $buffer_inst
                odb::dbNet_destroy $new_net
                set net_name $last_net
                incr skew_index -1
                incr skew_undone
                update_clock_timing
                break
            }
            set step [expr {[mean_arrival $pins slow] - $last}]
        }
        puts $report [format "port skew: %d registers on %s from %.1f to %.1f ps at slow (mean of all %.1f), %.1f ps at fast (mean of all %.1f)" \
            [llength $pins] [$net getName] $before [mean_arrival $pins slow] $skew_mean \
            [mean_arrival $pins fast] [mean_clock_arrival clk fast]]
    }
    puts $report "port skew: $skew_undone buffers taken out again past the limit, $skew_skipped leaf nets kept for their outgoing paths"
    puts $report "port skew: $skew_index buffers on [dict size $skew_groups] leaf nets"
    detailed_placement
}

# USEFUL SKEW AT INNER ENDPOINTS
# A register that captures a failing path at the slow corner, and whose own outgoing paths
# have at least inner_skew_reserve more slack than the miss, gets a clock buffer of its own
# on its leaf net, so that it captures later by about one buffer. The registers of one leaf
# net that qualify share one buffer. At most inner_skew_endpoints failing endpoints are
# looked at, worst first, before timing repair. Off (0 endpoints) for the 1.06 GHz grade.
if {$inner_skew_endpoints > 0} {
    update_clock_timing
    set inner_groups {}
    set inner_skipped 0
    # The path ends are read out first: a later slack query on a pin searches again and
    # frees them.
    set inner_ends {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $inner_skew_endpoints \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -sort_by_slack] {
        lappend inner_ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach entry $inner_ends {
        lassign $entry pin_name slack
        if {[get_ports -quiet $pin_name] ne ""} {
            continue
        }
        set pin [sta::find_pin $pin_name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![[$inst getMaster] isSequential] || [string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set miss [expr {-$slack}]
        set cell [get_cells -of_objects $pin]
        set outgoing ""
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && ($outgoing eq "" || $slack < $outgoing)} {
                set outgoing $slack
            }
        }
        if {$outgoing eq "" || $outgoing < $miss + $inner_skew_reserve} {
            incr inner_skipped
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            dict lappend inner_groups [[[sta::sta_to_db_pin $clock_pin] getNet] getName] [get_full_name $clock_pin]
        }
    }
    set inner_index 0
    dict for {net_name pins} $inner_groups {
        set pins [lsort -unique $pins]
        set before [mean_arrival $pins slow]
        insert_buffer -buffer_cell $port_skew_buffer -net $net_name -load_pins [lmap pin $pins {sta::find_pin $pin}] \
            -buffer_name innerskewbuf_$inner_index -net_name innerskewnet_$inner_index
        [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getNet] setSigType CLOCK
        incr inner_index
        update_clock_timing
        puts $report [format "inner skew: %d registers on %s from %.1f to %.1f ps at slow" \
            [llength $pins] $net_name $before [mean_arrival $pins slow]]
    }
    puts $report "inner skew: $inner_index buffers; $inner_skipped failing endpoints left, their outgoing paths too tight"
    detailed_placement
}

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement

# SRAM TAPS AFTER REPAIR
# Each tap is chosen again once repair and legalization are done and every SRAM is on the
# tree, and hold is repaired once more for any tap that moved.
foreach sram $srams buffer $sram_buffers {
    if {[dict exists $sram_taps [$sram getName]]} {
        choose_sram_tap $sram $buffer [$block findNet [dict get $sram_taps [$sram getName]]]
    }
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose
save_stage cts
update_clock_timing

# SRAM CLOCK ARRIVAL
foreach corner {slow fast} {
    dict set register_mean $corner [mean_clock_arrival clk $corner]
}
foreach sram $srams buffer $sram_buffers {
    set name [$sram getName]
    set net [[$buffer findITerm A] getNet]
    foreach corner {slow fast} {
        set arrival [clock_arrival $name/$sram_clock_pin $corner]
        puts $report [format "%s from %s at %s: arrival %.1f ps, %.1f ps ahead of its %d registers, %.1f ps ahead of the mean of all" \
            $name [$net getName] $corner $arrival \
            [expr {[mean_arrival [dict get $sram_data_registers $name] $corner] - $arrival}] \
            [llength [dict get $sram_data_registers $name]] [expr {[dict get $register_mean $corner] - $arrival}]]
    }
}

# REPORTS
foreach corner {slow fast} {
    puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
foreach clock {clk pclk} {
    puts $report [format "%s mean register arrival: slow %.1f ps, fast %.1f ps" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# The pclk tree should stay within the APB registers' own area.
set nets [list [[$block findBTerm apb_pclk] getNet]]
set buffers 0
set xs {}
set ys {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            # Dummy loads of the tree builder are buffers with no output net.
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            incr buffers
            lappend nets $output
        } else {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
puts $report [format "pclk tree: %d buffers over registers in %.1f x %.1f um" $buffers \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
close $report
report_clock_skew -setup -scenes slow >> $out/${top}_cts.rpt
report_clock_skew -hold -scenes fast >> $out/${top}_cts.rpt
report_clock_latency -scenes slow >> $out/${top}_cts.rpt
report_clock_latency -scenes fast >> $out/${top}_cts.rpt
report_cts -out_file $out/${top}_cts_tree.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $out/${top}_cts_timing.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $out/${top}_cts_timing.rpt
report_design_area > $out/${top}_cts_area.rpt
report_cell_usage -verbose -file $out/${top}_cts_cells.rpt
