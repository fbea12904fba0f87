set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/jxl_rf"}]
set top jxl_rf
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# TARGETS OF THE PLAN
set target_utilization 0.56
set utilization_tolerance 0.01
set chain_clocks {clk clk clk clk clk clk clk apb_pclk}
set top_signal_layer M7
set sram_master fakeram_256x128
set frozen_core_width 254.718
set frozen_core_height 159.840
set frozen_margin 2.16
set frozen_aspect 1.6
set aspect_tolerance 0.01
set die_area_goal 42524

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok   $text"
    } else {
        fail $text
    }
}

# The placed database, or the one that DB names (CI checks the globally placed one, with
# PLACEMENT=global, before the detailed placement that clears the exclusive regions).
set placed_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/place/${top}_place.odb"}]
set legalized [expr {!([info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "global")}]
foreach file [list $build/floorplan/${top}_floorplan.odb $placed_db] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan/${top}_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "utilization at the floorplan %.2f%% within 1 point of 56%%" [expr {100 * $utilization}]]
check {abs($core_utilization - $target_utilization) < 1e-6} "config utilization $core_utilization is the plan's 56%"

# PLACED DESIGN
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# OUTLINE
# The frozen outline of the plan (Floorplan), held here apart from the flow's settings so
# that a change of config.tcl or of the floorplan script shows as a failure.
set width [um [$core dx]]
set height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check {[llength $fixed_core] == 2} "config fixes the outline: fixed_core {$fixed_core}"
check {abs($width - $frozen_core_width) < 0.0005 && abs($height - $frozen_core_height) < 0.0005} \
    [format "core %.3f x %.3f um is the frozen %.3f x %.3f um" $width $height $frozen_core_width $frozen_core_height]
check {abs($die_width - $frozen_core_width - 2 * $frozen_margin) < 0.0005 \
    && abs($die_height - $frozen_core_height - 2 * $frozen_margin) < 0.0005} \
    [format "die %.3f x %.3f um is the frozen core with %.2f um margins" $die_width $die_height $frozen_margin]
check {abs([um [$core xMin]] - $frozen_margin) < 0.0005 && abs([um [$core yMin]] - $frozen_margin) < 0.0005} \
    [format "core origin at (%.3f, %.3f) um" [um [$core xMin]] [um [$core yMin]]]
check {$die_width * $die_height <= $die_area_goal} \
    [format "die area %.1f um2 at most %.0f um2" [expr {$die_width * $die_height}] $die_area_goal]
check {abs($width / $height - $frozen_aspect) <= $aspect_tolerance} \
    [format "core aspect %.3f near %.2f" [expr {$width / $height}] $frozen_aspect]

# SRAM ROW
set site_width 0.054
foreach row [$block getRows] {
    set site_width [um [[$row getSite] getWidth]]
    break
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set planned {}
foreach {group members} $sram_groups {
    foreach {name orientation} $members {
        lappend planned [list $group $name $orientation]
    }
}
check {[llength $srams] == [llength $planned]} "[llength $srams] SRAMs, [llength $planned] planned"
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set index 0
foreach inst $srams {
    lassign [lindex $planned $index] group name orientation
    set box [$inst getBBox]
    set pin_x [[[$inst findITerm "rd_out\[0\]"] getBBox] xMin]
    set pins_east [expr {$pin_x - [$box xMin] > [$box xMax] - $pin_x}]
    check {[$inst getName] eq $name} "SRAM $index west to east is $name ([$inst getName])"
    check {[$inst getOrient] eq $orientation} "$name orientation [$inst getOrient], planned $orientation"
    check {[$box yMax] == [$core yMax]} "$name flush with the north edge"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is [$inst getPlacementStatus]"
    check {abs(fmod([um [expr {[$box xMin] - [$core xMin]}]] + 1e-6, $site_width)) < 2e-6} "$name on the site grid"
    if {$group eq "gaborish"} {
        check {$pins_east && [$box xMin] == [$core xMin]} "$name at the west edge with pins east"
    }
    if {$group eq "pass2"} {
        check {!$pins_east && [um [expr {[$core xMax] - [$box xMax]}]] < $site_width} "$name at the east edge with pins west"
    }
    incr index
}

# HALOS AND TAPS
set crowded 0
foreach inst $srams {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo \
                && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            incr crowded
        }
    }
}
check {$crowded == 0} "no row within the $macro_halo um halo of an SRAM ($crowded rows)"
set taps 0
set other_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
        if {[[$inst getMaster] getName] ne $tap_master} {
            dict set other_taps [[$inst getMaster] getName] 1
        }
    }
}
check {$taps > 0 && [dict size $other_taps] == 0} [string trim "$taps taps, all $tap_master [dict keys $other_taps]"]

# PAIRS AND CHANNELS
foreach {group members} $sram_groups {
    if {[llength $members] != 4} {
        continue
    }
    set west [$block findInst [lindex $members 0]]
    set east [$block findInst [lindex $members 2]]
    if {$west eq "NULL" || $east eq "NULL"} {
        fail "pair $group is not in the design"
        continue
    }
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [[$west getBBox] yMin]
    set channel [um [expr {$x1 - $x0}]]
    check {abs($channel - $channel_width) <= $site_width} "channel of $group $channel um wide, planned $channel_width"
    check {[[[$west findITerm "rd_out\[0\]"] getBBox] xMin] >= $x0 - $dbu / 10 && [[[$east findITerm "rd_out\[0\]"] getBBox] xMax] <= $x1 + $dbu / 10} \
        "pins of $group face its channel"

    set region [$block findRegion ${group}_channel]
    if {$region eq "NULL"} {
        fail "region ${group}_channel is missing"
        continue
    }
    check {[$region getRegionType] eq "EXCLUSIVE"} "region ${group}_channel is exclusive"
    set box [lindex [$region getBoundaries] 0]
    set top_edge [$box yMax]
    check {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [um [expr {$top_edge - $y0}]] <= $channel_register_height + 0.3} \
        [format "region ${group}_channel inside the channel's lower %.1f um" $channel_register_height]

    set members {}
    foreach cluster [$region getGroups] {
        foreach inst [$cluster getInsts] {
            dict set members [$inst getName] 1
        }
    }
    set expected 0
    set outside 0
    set missing 0
    set strays 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set matched 0
        if {[[$inst getMaster] isSequential]} {
            foreach pattern [dict get $channel_registers $group] {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
        }
        if {$matched} {
            incr expected
            if {![dict exists $members $name]} {
                incr missing
            }
        }
        set location [$inst getBBox]
        set inside [expr {[$location xMin] >= $x0 && [$location xMax] <= $x1 && [$location yMin] >= $y0}]
        if {[dict exists $members $name] && !($inside && [$location yMax] <= $top_edge)} {
            incr strays
            if {$strays <= 5} {
                puts "     $name lies outside the region ${group}_channel"
            }
        }
        if {$inside && ![dict exists $members $name] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            incr outside
            if {$outside <= 5} {
                puts "     $name ([[$inst getMaster] getName]) sits in the channel of $group"
            }
        }
    }
    check {$expected > 0 && $expected == [dict size $members] && $missing == 0} \
        "$expected capture and write-word registers of $group in its group ($missing missing)"
    check {$strays == 0} "registers of $group placed inside its region ($strays outside)"
    if {$legalized} {
        check {$outside == 0} "channel of $group holds only its registers ($outside others)"
    } else {
        puts "skip channel of $group holds only its registers ($outside others): not judged at global placement,\n     since detailed placement clears the exclusive region; make signoff judges it on the placed database"
    }

    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1 && [$row_box yMin] >= $top_edge} {
            incr rows
        }
    }
    check {$rows == 0} "channel of $group above its region is blocked ($rows rows)"
}

# NARROW GAPS
set edges [list [list [$core xMin] [$core xMin]]]
foreach inst $srams {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
lappend edges [list [$core xMax] [$core xMax]]
set narrow 0
for {set i 1} {$i < [llength $edges]} {incr i} {
    set x0 [lindex $edges [expr {$i - 1}] 1]
    set x1 [lindex $edges $i 0]
    set gap [um [expr {$x1 - $x0}]]
    if {$gap < $site_width || $gap >= $min_gap_width} {
        continue
    }
    incr narrow
    set y0 [[lindex $srams 0] getBBox]
    set blocked 1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [$y0 yMin]} {
            set blocked 0
        }
    }
    check {$blocked} [format "gap of %.3f um at x %.3f is blocked" $gap [um $x0]]
}
puts "ok   $narrow gaps beside SRAMs narrower than $min_gap_width um"

# PINS
set sram_bottom [[lindex $srams 0] getBBox]
set misplaced 0
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {candidate patterns} $pin_sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} {
                set side $candidate
            }
        }
    }
    set pins [$term getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        fail "port $name has no side or [llength $pins] pins"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $side {
        west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= [$sram_bottom yMin]}]}
        east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= [$sram_bottom yMin]}]}
        south {set ok [expr {[$box yMin] == [$die yMin]}]}
        north {set ok [expr {[$box yMax] == [$die yMax]}]}
    }
    if {!$ok || $layer ne [dict get $pin_layers $side]} {
        fail "port $name on $layer at [um [$box xMin]] [um [$box yMin]] is not on the $side edge on [dict get $pin_layers $side]"
        incr misplaced
    }
    incr placed
}
check {$misplaced == 0} "$placed ports on their sides and layers"
set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
check {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $middle) <= 0.05 * [$die dx]} "$clock_pin near the middle of the south edge"

# ROUTING LAYERS
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check {[list $low $high] eq $signal_layers && $high eq $top_signal_layer} "signal routing layers $low to $high, planned $signal_layers"
set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
check {[list $clock_low $clock_high] eq $clock_layers} "clock routing layers $clock_low to $clock_high, planned $clock_layers"

# POWER GRID
foreach net {VDD VSS} {
    set layers {}
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    check {[dict keys $layers] eq [list $supply_pin_layer]} "$net block pins on [dict keys $layers], planned $supply_pin_layer"
    set widths {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set widths [[$box getTechLayer] getName] [um [expr {min([$box getDX], [$box getDY])}]] 1
            }
        }
    }
    foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
        set width [dict get $strap width]
        check {[dict exists $widths $layer $width]} "$net straps of $width um on $layer"
    }
}

# SCAN CHAINS
# Chains are followed from scan_in through buffers and inverters to each scan input, and
# end through one gate, the test mode gate, and buffers at scan_out.
proc loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gates
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen "[$net getName] $gates"]} {
            continue
        }
        dict set seen "[$net getName] $gates" 1
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
            if {!$buffer && $gates > 0} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [list [$output getNet] [expr {$gates + !$buffer}]]
                }
            }
        }
    }
    return 0
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm "NULL"
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} {
                set iterm $candidate
            }
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set stitched 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$term getNet]
    set length 0
    set clocks {}
    set broken ""
    while {1} {
        set next [loads $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set broken "forks after $length flops"
            break
        }
        set flop [lindex $next 0]
        dict incr clocks [clock_root $flop]
        incr length
        if {$length > $scan_flops} {
            set broken "loops"
            break
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [[$flop findITerm Q] getNet]
        }
    }
    incr stitched $length
    set expected [lindex $chain_clocks $chain]
    check {$broken eq "" && $length > 0 && [reaches_port $net "scan_out\[$chain\]"]} \
        [string trim "chain $chain runs from scan_in to scan_out through $length flops $broken"]
    check {[dict keys $clocks] eq [list $expected]} "chain $chain on $expected only ([dict keys $clocks])"
}
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops on the chains"

# RESULT
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
