source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl
source $flow_dir/config_eco.tcl

# The ECO stage works on the routed database with the parasitics that the routing stage
# extracted from it, the same rules that sign-off uses. It fixes the last setup, hold,
# slew and port-buffer misses in place and moves no cell that it leaves unchanged. The
# global route is redone for the nets whose pins changed or moved; detailed routing then
# lays every net again from the guides (eco_route_from_guides in config_eco.tcl).
open_stage route
set ::clock_tree_built 1
read_sdc $flow_sdc
set out $build/eco
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Every call of the global router takes the layer assignment setting of the routing stage.
set route_options {}
if {$route_resistance_aware} {
    lappend route_options -resistance_aware
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/route/${top}_route.spef
}

set report [open $out/${top}_eco.rpt w]
proc note {text} {
    global report
    puts $report $text
    flush $report
    puts $text
}
proc note_figures {label} {
    foreach corner {slow fast} {
        note [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}
note_figures Before
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -format end > $out/${top}_eco_before.rpt
report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -format end >> $out/${top}_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/${top}_eco_before.rpt

# CELL CLASSES
# Flops, latches, clock gates and the SRAM keep their master in the timing loops, and so do
# the cells of the clock trees.
proc is_storage {master_name} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master_name]
}
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
# Nets that reach a scan-enable pin keep their wires and drivers.
proc reaches_scan_enable {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            return 1
        }
    }
    return 0
}
proc vt_twin {master_name flavor} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_$flavor
    if {$twin eq $master_name || [$db findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Drive strengths of one family, such as BUFx2, BUFx3 and BUFx4 in one flavour, in order.
# Sizes that the flow does not use stay out.
proc drive_value {text} {
    return [string map {p .} $text]
}
proc next_size {master_name} {
    global db dont_use_cells
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> family size suffix flavor]} {
        return ""
    }
    set here [drive_value $size]
    set best ""
    set best_value 1e9
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${family}x(p?\[0-9\]+(?:p\[0-9\]+)?)${suffix}_ASAP7_75t_${flavor}\$" $name -> other]} {
                continue
            }
            set skip 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} {
                    set skip 1
                }
            }
            set value [drive_value $other]
            if {!$skip && $value > $here && $value < $best_value} {
                set best $name
                set best_value $value
            }
        }
    }
    return $best
}

# The cell of a pin in the database, or nothing for a port.
proc pin_inst {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        return ""
    }
    return [$iterm getInst]
}

# The sum of one field over a list of lists.
proc ladd_index {items index} {
    set sum 0
    foreach item $items {
        incr sum [lindex $item $index]
    }
    return $sum
}

set masters_before {}
set locations_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set locations_before [$inst getName] [$inst getLocation]
}
set vt_swaps 0
set resized 0
set inserted {}

remove_fillers
global_route -start_incremental {*}$route_options

# SETUP: THRESHOLD SWAPS
# Each round takes the worst path to every endpoint below the margin and gives its logic
# cells the SLVT twin. A twin has the same outline and pins, so its wires stay.
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count $eco_setup_paths -unique_paths_to_endpoint -slack_max $eco_setup_margin]
    set names {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            set inst [pin_inst $pin]
            if {$inst ne ""} {
                dict set names $inst 1
            }
        }
    }
    set swapped 0
    foreach inst [dict keys $names] {
        set master_name [[$inst getMaster] getName]
        if {[is_storage $master_name] || [drives_clock $inst]} {
            continue
        }
        set twin [vt_twin $master_name SL]
        if {$twin ne ""} {
            $inst swapMaster [$db findMaster $twin]
            incr swapped
        }
    }
    # Once the logic of these paths is all SLVT, their flops take the SLVT twin.
    if {$swapped == 0} {
        foreach inst [dict keys $names] {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(SDF|DFF)} $master_name] || [drives_clock $inst]} {
                continue
            }
            set twin [vt_twin $master_name SL]
            if {$twin ne ""} {
                $inst swapMaster [$db findMaster $twin]
                incr swapped
            }
        }
    }
    set endpoints {}
    foreach path_end $path_ends {
        dict set endpoints [get_full_name [[$path_end path] pin]] 1
    }
    note [format "Setup round %d: %d paths to %d endpoints below %.1f ps, %d cells to SLVT, WNS now %.1f ps" \
        $round [llength $path_ends] [dict size $endpoints] $eco_setup_margin $swapped [sta::worst_slack -max -scene slow]]
    if {[dict size $endpoints] <= 5} {
        note "  endpoints: [dict keys $endpoints]"
    }
    incr vt_swaps $swapped
    if {$swapped == 0} {
        break
    }
}

# SLEW
# The driver of each net with a slew miss takes the next drive strength of its family, or
# failing that its SLVT twin. A larger cell is legalized and its nets are routed again.
# The rounds judge the cells against a limit eco_slew_margin percent below their own, set
# on the design, because the second routing below moves every slew. The cells' pins share
# one limit in their Liberty, and the design's limit is lifted after the rounds.
set cell_slew_limits {}
foreach file [kit_liberty SS] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline {[^_]max_transition\s*:\s*([0-9.]+)} $text]
    if {![llength $found]} {
        error "$file gives no pin a max_transition"
    }
    foreach {match limit} $found {
        dict set cell_slew_limits $limit 1
    }
}
if {[dict size $cell_slew_limits] != 1} {
    error "The cell libraries give slew limits [dict keys $cell_slew_limits], one expected"
}
set cell_slew_limit [lindex [dict keys $cell_slew_limits] 0]
set_max_transition [expr {$cell_slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]
note [format "Slew rounds judge against %.1f ps, %d%% below the cells' %.1f ps" \
    [expr {$cell_slew_limit * (100 - $eco_slew_margin) / 100.0}] $eco_slew_margin $cell_slew_limit]
proc slew_violators {} {
    global out top
    set pins {}
    report_check_types -max_slew -violators -verbose > $out/${top}_eco_slew.rpt
    set channel [open $out/${top}_eco_slew.rpt]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+) } $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
    set violators [slew_violators]
    set drivers {}
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [pin_inst $driver]
            if {$inst ne ""} {
                dict set drivers $inst 1
            }
        }
    }
    set changed 0
    foreach inst [dict keys $drivers] {
        set master_name [[$inst getMaster] getName]
        if {[drives_clock $inst] || [string match fakeram* $master_name]} {
            continue
        }
        # A flop takes its SLVT twin first, which keeps its outline, and the next drive
        # strength of the SLVT family once it has no twin left.
        set larger ""
        set twin ""
        if {[is_storage $master_name]} {
            set twin [vt_twin $master_name SL]
            if {$twin eq ""} {
                set larger [next_size $master_name]
            }
        } else {
            set larger [next_size $master_name]
            if {$larger eq ""} {
                set twin [vt_twin $master_name SL]
            }
        }
        if {$larger ne ""} {
            $inst swapMaster [$db findMaster $larger]
            incr resized
            incr changed
        } elseif {$twin ne ""} {
            $inst swapMaster [$db findMaster $twin]
            incr vt_swaps
            incr changed
        }
    }
    note "Slew round $round: [llength $violators] pins over the limit, $changed drivers changed"
    if {$changed == 0} {
        break
    }
}
note "Slew pins within the margin after the rounds: [llength [slew_violators]]"
set_max_transition 1e6 [current_design]
note "Slew pins over the limit after the rounds: [llength [slew_violators]]"

# SLEW MARGIN FOR THE SECOND ROUTING
# Every net is routed again below, so a net's slew after this stage is not the slew on the
# wires read here. A net with many loads whose worst load is within eco_split_margin
# percent of the limit at either corner has its loads split in two along the longer side of
# their spread: the half farther from the driver moves to a copy of the driver, placed at
# that half's centre and fed from the driver's inputs, so that no path gains a stage. A
# split halves both the load and the spread of wire, where a larger driver would leave the
# wire as it is. In the clean build of run record 11 a 111-load net at 237 ps on the
# routing stage's wires reached 329 ps after the second routing.

# The worst ratio of slew to limit over the pins of a net, at either corner, read from the
# timing report of that net. A net without rows in the report stops the stage.
proc net_slew_ratio {sta_net} {
    set worst 0.0
    foreach scene {slow fast} {
        utl::redirectStringBegin
        report_check_types -max_slew -net $sta_net -max_count 100000 -scenes $scene
        set text [utl::redirectStringEnd]
        set rows 0
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
                incr rows
                if {$limit > 0 && $slew / $limit > $worst} {
                    set worst [expr {$slew / $limit}]
                }
            }
        }
        if {$rows == 0} {
            error "No slew rows for net [get_full_name $sta_net] at $scene:\n$text"
        }
    }
    return $worst
}
# The timing graph's net of a database net. A name that the timing graph reads otherwise,
# such as one with escaped brackets, is found through a map of every net, made once.
proc timing_net {net} {
    global timing_nets
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne "" && [sta::sta_to_db_net $sta_net] eq $net} {
        return $sta_net
    }
    if {![info exists timing_nets]} {
        set timing_nets {}
        foreach other [get_nets *] {
            dict set timing_nets [sta::sta_to_db_net $other] $other
        }
    }
    if {![dict exists $timing_nets $net]} {
        error "Net [$net getName] is not in the timing graph"
    }
    return [dict get $timing_nets $net]
}
proc split_candidates {} {
    global block eco_split_loads eco_split_margin
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [reaches_scan_enable $net]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < $eco_split_loads || [llength [$net getBTerms]] > 0} {
            continue
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_storage $master_name] || [drives_clock $inst]} {
            continue
        }
        set worst [net_slew_ratio [timing_net $net]]
        if {$worst >= 1.0 - $eco_split_margin / 100.0} {
            lappend nets [list $net $driver $loads $worst]
        }
    }
    return $nets
}
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_index 0
set split_nets {}
foreach candidate [split_candidates] {
    lassign $candidate net driver loads worst
    set inst [$driver getInst]
    set points {}
    foreach load $loads {
        lappend points [concat [iterm_xy $load] [list $load]]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set driver_at [lindex [iterm_xy $driver] $axis]
    set low_mean [expr {[tcl::mathfunc::double [ladd_index $low $axis]] / [llength $low]}]
    set high_mean [expr {[tcl::mathfunc::double [ladd_index $high $axis]] / [llength $high]}]
    set moved [expr {abs($driver_at - $low_mean) > abs($driver_at - $high_mean) ? $low : $high}]
    # The copy loads the nets that feed the driver. Where eco_split_input_slack is set, a
    # net whose worst path at the slow corner has less setup slack than that keeps its
    # load, and the split is left out: the extra load would cost that path more than the
    # split gains (13 ps on the worst port path of release 1.0).
    if {$eco_split_input_slack ne ""} {
        set tight {}
        # A net's slack is that of its driver's output, the worst path through any of its
        # loads, since the copy's load slows the net for all of them.
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {![$iterm isInputSignal] || $input_net eq "NULL"} {
                continue
            }
            foreach source [$input_net getITerms] {
                if {[$source isOutputSignal]} {
                    set slack [get_property [sta::find_pin [string map {\\ ""} [[$source getInst] getName]]/[[$source getMTerm] getName]] slack_max]
                    if {$slack ne "" && $slack < $eco_split_input_slack} {
                        lappend tight [format "%s %.1f ps" [$input_net getName] $slack]
                    }
                }
            }
        }
        if {[llength $tight]} {
            note [format "Net %s: %d loads, worst at %.0f%% of the slew limit; not split, since its driver %s has inputs below %.1f ps of setup slack: %s" \
                [$net getName] [llength $loads] [expr {100 * $worst}] [$inst getName] $eco_split_input_slack [join $tight ", "]]
            continue
        }
    }
    set name eco_split_$split_index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
    }
    set new_net [odb::dbNet_create $block eco_split_net_$split_index]
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    set sum_x 0
    set sum_y 0
    foreach point $moved {
        set load [lindex $point 2]
        $load disconnect
        $load connect $new_net
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $moved]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    lappend inserted $name
    lappend split_nets $net $new_net
    note [format "Net %s: %d loads, worst at %.0f%% of the slew limit; %d loads moved to %s, a copy of %s (%s)" \
        [$net getName] [llength $loads] [expr {100 * $worst}] $count $name [$inst getName] [[$inst getMaster] getName]]
    incr split_index
}
note "Nets split for the slew margin: $split_index"

# PORT BUFFERS
# Every input port other than a clock reaches its loads through one buffer. The scan
# inputs that were stitched after the ports were buffered get theirs here.
set index 0
foreach port [get_ports -filter "direction==input"] {
    set port_name [get_full_name $port]
    if {[lsearch -exact {clk pclk} $port_name] >= 0} {
        continue
    }
    set net [get_nets -quiet $port_name]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set buffered 1
    foreach load $loads {
        if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
            set buffered 0
        }
    }
    if {$buffered || [llength $loads] == 0} {
        continue
    }
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $eco_port_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name eco_port_$index -net_name eco_port_net_$index
    lappend inserted eco_port_$index
    note "Port buffer eco_port_$index on $port_name"
    incr index
}

# HOLD
# Each endpoint below the hold margin at the fast corner gets a delay cell ahead of it,
# when its setup slack at the slow corner can pay for one.
set index 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin]
    # The paths are read to the end before any cell goes in, since an insertion
    # invalidates them.
    set endpoints {}
    foreach path_end $path_ends {
        lappend endpoints [get_full_name [[$path_end path] pin]]
    }
    set path_ends {}
    set added 0
    foreach pin_name $endpoints {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            note "Hold endpoint $pin_name is a port and is left alone"
            continue
        }
        # The scan-enable tree keeps its wires. Sign-off's shift mode met hold at every SE
        # pin of the routed database (run record 07).
        if {[string match */SE $pin_name]} {
            note "Hold endpoint $pin_name is a scan-enable pin and is left alone"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < $eco_hold_setup_reserve} {
            note [format "Hold endpoint %s left alone: %.1f ps of setup slack" $pin_name $setup]
            continue
        }
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        lappend inserted eco_hold_$index
        note "Delay cell eco_hold_$index ahead of $pin_name"
        incr index
        incr added
    }
    note [format "Hold round %d: %d endpoints below %.1f ps, %d delay cells, WNS now %.1f ps" \
        $round [llength $endpoints] $eco_hold_margin $added [sta::worst_slack -min -scene fast]]
    if {$added == 0} {
        break
    }
}
note_figures "After the edits, on the routed parasitics"

# LEGALIZATION
# Cells that kept their outline are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]} {
        set before [dict get $masters_before $name]
        set now [[$inst getMaster] getName]
        set same_outline [expr {$before eq $now || [regsub {_ASAP7_75t_(L|R|SL)$} $before ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} $now ""]}]
        if {$same_outline && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
# New and resized cells keep a site clear on each side. A cell that abuts a flop can take
# the flop's last pin access point, and the router then stops (DRT-1231).
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend padded $inst
        dpl::set_padding_inst $inst $eco_padding_sites $eco_padding_sites
    }
}
detailed_placement
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched {}
set changed_cells {}
# A split net keeps its driver but loses half its loads.
foreach net $split_nets {
    dict set touched [$net getName] $net
}
proc touch_nets {inst {keep_scan_enable 0}} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$keep_scan_enable && [reaches_scan_enable $net]} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $masters_before $name]} {
        set before [dict get $masters_before $name]
        set now [[$inst getMaster] getName]
        set same_outline [expr {$before eq $now || [regsub {_ASAP7_75t_(L|R|SL)$} $before ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} $now ""]}]
        set moved [expr {!$same_outline || [dict get $locations_before $name] ne [$inst getLocation]}]
    }
    if {$moved} {
        lappend changed_cells $inst
        touch_nets $inst
    }
}

# A cell beside a changed one may lose the pin access that its wires use, and the router
# then stops (DRT-1231). Its nets are routed again too, but for those that reach a
# scan-enable pin.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round($eco_neighbor_reach * [$block getDbUnitsPerMicron])}]
set neighbors 0
foreach inst $changed_cells {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x_min x_max other
        if {$x_max >= $low && $x_min <= $high && $other ne $inst} {
            touch_nets $other 1
            incr neighbors
        }
    }
}
set scan_enable_nets 0
foreach net [dict values $touched] {
    incr scan_enable_nets [reaches_scan_enable $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "Nets routed again that reach a scan-enable pin: $scan_enable_nets"
note "Cells to SLVT: $vt_swaps; cells resized: $resized; cells inserted: [llength $inserted]; cells moved, resized or new: [llength $changed_cells]; cells beside them: $neighbors; nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $out/${top}_eco_congestion.rpt {*}$route_options
# With eco_route_from_guides set, every signal and clock wire goes, and the router lays
# the whole design again from the global-route guides. On the routed database it sweeps
# every region in any case, and kept wires left flops without pin access (DRT-1231, run
# record 08).
if {$eco_route_from_guides} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    note "Wires removed ahead of routing from the guides: $destroyed nets"
}

# ROUTING
filler_placement $fill_cells
check_placement -verbose
global_connect
# The edited database before detailed routing, to restart the router from.
write_db $out/${top}_eco_placed.odb
set_thread_count $threads
# Should the router still stop at a pin without an access point, the nets of that pin's
# cell lose their wires and the router starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $out/${top}_eco_drc.rpt \
            -droute_end_iter $route_end_iteration \
            -verbose 1
    } message]
    set text [utl::redirectStringEnd]
    puts $text
    set channel [open $out/${top}_eco_route_$attempt.log w]
    puts $channel $text
    close $channel
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt >= $eco_route_attempts || [llength $pins] == 0} {
        error "Detailed routing failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "Detailed routing stopped at $pin, whose cell is not found"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        note "Attempt $attempt stopped at $pin; its cell's nets are routed again"
    }
}
save_stage eco

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${top}_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/${top}_eco.spef
}
set channel [open $out/${top}_eco_drc.rpt]
note "Detailed route violations: [regexp -all -line {^\s*violation type:} [read $channel]]"
close $channel
note_figures After
close $report
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -format end > $out/${top}_eco_after.rpt
report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -format end >> $out/${top}_eco_after.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/${top}_eco_after.rpt
