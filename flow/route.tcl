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

# CLOCK PIN SLEW
# The tree is built on placement estimates, which miss the detours and via stacks of its
# routed wires. On run 20's tree they put a leaf 20 um from its 20 channel registers at
# 32 ps of slew, and the root nets to the pass 0 and pass 1 run gates, 70 to 80 um long,
# at 43 and 57 ps, where the routed block read 68, 85 and 69 ps at the slow corner. On
# that tree's global routes the same pins read 72, 61 and 61 ps, and every clock pin over
# 50 ps after routing read over 45 ps there.
#
# So, on the global routes, the clock pins of registers and clock gates whose slew at the
# slow corner exceeds clock_pin_slew_limit get a clock buffer of their own. The pins of one
# net that lie within clock_pin_group um of the group's first pin share one buffer, placed
# at their centre and driven from the net. A centre inside an SRAM channel's region, which
# holds only the pair's registers, moves down to the channel's mouth, just below the
# region. The pins of an SRAM are left out: each has its own buffer beside it, on the tap
# chosen for its clock lead, and a second buffer would move that lead. Their slew is
# reported. On run 20's tree this step put 17 buffers in and took the worst pin of a
# register or clock gate from 124 to 57 ps on the global routes.
set clock_pin_slew_limit 45.0
set clock_pin_group 20.0

proc clock_pin_slews {limit} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match *INV* [$master getName]]} {
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [get_property [sta::find_pin $name] slew_max]
            if {$slew eq ""} {
                error "clock pin $name has no slew"
            }
            if {$slew > $limit} {
                lappend found [list $slew $name $iterm $net]
            }
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

set clock_pin_report [open $out/${top}_route_clock_pins.rpt w]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set clock_pin_groups {}
foreach entry [clock_pin_slews $clock_pin_slew_limit] {
    lassign $entry slew name iterm net
    puts $clock_pin_report [format "before: %.1f ps at %s on %s" $slew $name [$net getName]]
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set key [$net getName]
    set placed 0
    if {[dict exists $clock_pin_groups $key]} {
        set groups [dict get $clock_pin_groups $key]
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y members
            if {(abs($x - $first_x) + abs($y - $first_y)) / double($unit) <= $clock_pin_group} {
                lset groups $index [list $first_x $first_y [concat $members [list [list $name $x $y $iterm]]]]
                set placed 1
                break
            }
        }
    } else {
        set groups {}
    }
    if {!$placed} {
        lappend groups [list $x $y [list [list $name $x $y $iterm]]]
    }
    dict set clock_pin_groups $key $groups
}
# The resizer makes the buffers, so that the parasitics of the global routes stay in step:
# the same edits made in the database stopped the next estimate (EST-0104). Given one load
# pin, insert_buffer legalizes the buffer at once and crashed in the detailed placer until
# the placer had run once in the session; given several, it leaves the buffer at the
# driver, so each buffer is moved to its pins' centre. The placer legalizes them, and
# their nets are routed again, before the repairs.
global_route -start_incremental {*}$route_options
detailed_placement
set clock_pin_master [[ord::get_db] findMaster $clock_buffer]
set clock_pin_buffers 0
dict for {net_name groups} $clock_pin_groups {
    foreach group $groups {
        set members [lindex $group 2]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set x [expr {round($sum_x / [llength $members])}]
        set y [expr {round($sum_y / [llength $members])}]
        # A centre inside an SRAM channel's region, which holds only the pair's registers,
        # moves down to the channel's mouth below the region.
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set y [expr {[$box yMin] - [$clock_pin_master getHeight] / 2}]
                }
            }
        }
        set pins [lmap member $members {sta::find_pin [lindex $member 0]}]
        insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $pins \
            -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
            -buffer_name clkpinbuf_$clock_pin_buffers -net_name clkpinnet_$clock_pin_buffers
        # insert_buffer may append a number to the names it is given, so the new net and
        # buffer are found from a pin of the group.
        set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        $new_net setSigType CLOCK
        set buffer [[$new_net getFirstOutput] getInst]
        $buffer setLocation [expr {$x - [$clock_pin_master getWidth] / 2}] [expr {$y - [$clock_pin_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts $clock_pin_report [format "buffer %s at (%.1f, %.1f) um on %s for %d pins: %s" [$buffer getName] \
            [expr {$x / double($unit)}] [expr {$y / double($unit)}] $net_name [llength $members] \
            [join [lmap member $members {lindex $member 0}] " "]]
        incr clock_pin_buffers
    }
}
puts $clock_pin_report "$clock_pin_buffers buffers"
detailed_placement
global_route -end_incremental {*}$route_options
estimate_parasitics -global_routing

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
set clock_pins_after [clock_pin_slews 0]
set clock_pins_over 0
foreach entry $clock_pins_after {
    if {[lindex $entry 0] > $clock_pin_slew_limit} {
        puts $clock_pin_report [format "after: %.1f ps at %s on %s" [lindex $entry 0] [lindex $entry 1] [[lindex $entry 3] getName]]
        incr clock_pins_over
    }
}
puts $clock_pin_report [format "after repair: worst %.1f ps at %s; %d of %d pins over %.0f ps" \
    [lindex $clock_pins_after 0 0] [lindex $clock_pins_after 0 1] $clock_pins_over \
    [llength $clock_pins_after] $clock_pin_slew_limit]
close $clock_pin_report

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
