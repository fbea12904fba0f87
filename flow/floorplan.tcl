source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage synth
source $flow_dir/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
file mkdir $build/floorplan
set report [open $build/floorplan/${top}_floorplan.rpt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# AREA OF THE SCAN NETLIST
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# OUTLINE
# Taps depend on the outline, so the outline is sized twice. The first pass estimates one
# tap per tap distance in every row and counts taps, the second uses the count.
set sram_row_width 0.0
foreach {group members} $sram_groups {
    set count [expr {[llength $members] / 2}]
    set sram_row_width [expr {$sram_row_width + $count * $sram_width + ($count - 1) * $channel_width}]
}

proc core_outline {area} {
    global core_aspect height_step site_width
    set height [expr {sqrt($area / $core_aspect)}]
    set height [expr {round($height / $height_step) * $height_step}]
    set width [expr {round($area / $height / $site_width) * $site_width}]
    return [list $width $height]
}

set core_width 0.0
set core_height 0.0
set pass 1
set tap_count 0
while {$pass <= 2} {
    if {[llength $fixed_core] == 2} {
        lassign $fixed_core core_width core_height
        note "Outline fixed at $core_width x $core_height um"
    } else {
        if {$pass == 1} {
            set area [expr {($cell_area + $sram_area) / $core_utilization}]
            set rows [expr {int(sqrt($area / $core_aspect) / $row_height)}]
            set tap_count [expr {$rows * (int(ceil(sqrt($area * $core_aspect) / $tap_distance)) + 2)}]
        }
        set needed [expr {$cell_area + $tap_count * $tap_area + $sram_area}]
        lassign [core_outline [expr {$needed / $core_utilization}]] core_width core_height
        note [format "Pass %d: cells %.1f um2, taps %d x %.4f um2, SRAMs %.1f um2, needed %.1f um2" \
            $pass $cell_area $tap_count $tap_area $sram_area $needed]
        note [format "Pass %d: core %.1f um2 at %.0f%%, rounded to %.3f x %.3f um (aspect %.3f)" \
            $pass [expr {$needed / $core_utilization}] [expr {100 * $core_utilization}] \
            $core_width $core_height [expr {$core_width / $core_height}]]
    }

    set core_x0 $core_margin
    set core_y0 $core_margin
    set core_x1 [expr {$core_x0 + $core_width}]
    set core_y1 [expr {$core_y0 + $core_height}]
    set die_x1 [expr {$core_x1 + $core_margin}]
    set die_y1 [expr {$core_y1 + $core_margin}]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            odb::dbInst_destroy $inst
        }
    }
    foreach inst $srams {
        $inst setPlacementStatus UNPLACED
    }
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_x1 $die_y1] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

    # SRAM ROW
    # Groups are spaced evenly on the site grid. Every SRAM top is flush with the core top
    # edge, so its bottom edge lies 0.24 um above a row boundary, inside the halo.
    set spare [expr {$core_width - $sram_row_width}]
    set group_gap [expr {$spare / ([dict size $sram_groups] - 1)}]
    set sram_y [expr {$core_y1 - $sram_height}]
    set x $core_x0
    foreach {group members} $sram_groups {
        foreach {name orientation} $members {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_master} {
                error "SRAM $name of group $group is not in the netlist"
            }
            set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
            if {$x + $sram_width > $core_x1 + 0.001} {
                set x [expr {$core_x0 + floor(($core_x1 - $sram_width - $core_x0) / $site_width) * $site_width}]
            }
            place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            set x [expr {$x + $sram_width + $channel_width}]
        }
        set x [expr {$x - $channel_width + $group_gap}]
    }

    # TAPS
    # Rows are cut around every SRAM with its halo. The kit wants each cell within 30 um of
    # a tap, and a tap every 50 um, staggered by row, keeps that within 25 um.
    tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo
    set tap_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            incr tap_count
        }
    }
    if {[llength $fixed_core] == 2} {
        break
    }
    incr pass
}

# NARROW GAPS
# A row beside a macro narrower than the minimum gets no tap, so such a gap is blocked by
# removing its rows. A gap under one site wide holds no row anyway. Rows are removed rather
# than covered by a placement blockage, because the global placer counts every blockage as
# fixed area inside each channel region.
proc remove_rows {x0 y0 x1 y1} {
    global block tap_master
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $tap_master && [$box xMin] >= [um $x0] && [$box xMax] <= [um $x1] \
                && [$box yMin] >= [um $y0] && [$box yMax] <= [um $y1]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [um $x0] && [$box xMax] <= [um $x1] && [$box yMin] >= [um $y0] && [$box yMax] <= [um $y1]} {
            odb::dbRow_destroy $row
        }
    }
}

set edges [list [list $core_x0 $core_x0]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
lappend edges [list $core_x1 $core_x1]
for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    set gap [expr {$right - $left}]
    if {$gap >= $site_width && $gap < $min_gap_width} {
        remove_rows $left $sram_y $right $core_y1
        note [format "Blocked gap %.3f um wide at x %.3f" $gap $left]
    }
}

# CHANNELS
# The lower part of each pair's channel, beside rd_out, is an exclusive region that holds the
# pair's capture and write-word registers. The region covers exactly the channel's row
# segments. The rest of the channel is blocked by removing its rows.
set row_y0 [expr {$core_y0 + ceil(($sram_y - $core_y0) / $row_height - 1e-6) * $row_height}]
set row_y1 [expr {$row_y0 + round($channel_register_height / $row_height) * $row_height}]
foreach {group patterns} $channel_registers {
    set members [dict get $sram_groups $group]
    set west [[$block findInst [lindex $members 0]] getBBox]
    set east [[$block findInst [lindex $members 2]] getBBox]
    set x0 [expr {[$east xMin] / double($dbu)}]
    set x1 [expr {[$west xMax] / double($dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMin] >= [um $row_y0]} {
            set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
            set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
        }
    }

    set region [odb::dbRegion_create $block ${group}_channel]
    odb::dbBox_create $region [um $x0] [um $row_y0] [um $x1] [um $row_y1]
    $region setRegionType EXCLUSIVE
    set cluster [odb::dbGroup_create $region ${group}_channel]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $cluster addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "No channel register of $group matches $patterns"
    }
    remove_rows [expr {[$west xMax] / double($dbu)}] $row_y1 [expr {[$east xMin] / double($dbu)}] $core_y1
    note [format "Channel of %s: %.3f um between SRAMs, %d registers in %.3f x %.3f um" \
        $group [expr {([$east xMin] - [$west xMax]) / double($dbu)}] $count \
        [expr {$x1 - $x0}] [expr {$row_y1 - $row_y0}]]
}

# UTILIZATION
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
set used [expr {$cell_area + $tap_count * $tap_area + $sram_area}]
set utilization [expr {$used / ($core_width * $core_height)}]
note [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d taps" \
    $die_x1 $die_y1 $core_width $core_height $tap_count]
note [format "Utilization: %.2f%% (cells %.1f, taps %.1f, SRAMs %.1f over %.1f um2)" \
    [expr {100 * $utilization}] $cell_area [expr {$tap_count * $tap_area}] $sram_area \
    [expr {$core_width * $core_height}]]

# TRACKS AND ROUTING LAYERS
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PINS
# Pins sit on the tracks of their layer, spread evenly along their stretch of edge. The
# south edge is split at the clock pin, which sits at the middle. place_pin reports every
# snap to a track, which is expected here.
suppress_message PPL 70
proc ports_matching {patterns} {
    global block
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc spread_pins {names layer side low high} {
    global die_x1 die_y1 pin_size_along pin_size_depth
    set count [llength $names]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$count > 1 ? $low + $index * $step : ($low + $high) / 2}]
        switch $side {
            west {
                set location [list 0 $along]
                set size [list $pin_size_depth $pin_size_along]
            }
            east {
                set location [list $die_x1 $along]
                set size [list $pin_size_depth $pin_size_along]
            }
            south {
                set location [list $along 0]
                set size [list $pin_size_along $pin_size_depth]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set band_low [expr {$core_y0 + $pin_edge_clearance}]
set band_high [expr {$sram_y - $pin_edge_clearance}]
spread_pins [ports_matching [dict get $pin_sides west]] [dict get $pin_layers west] west $band_low $band_high
spread_pins [ports_matching [dict get $pin_sides east]] [dict get $pin_layers east] east $band_low $band_high

set south [ports_matching [dict get $pin_sides south]]
set south [lsearch -all -inline -not -exact $south $clock_pin]
set half [expr {[llength $south] / 2}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set south_pitch [expr {($core_x1 - $core_x0 - 2 * $pin_edge_clearance) / ([llength $south] + 1)}]
spread_pins [lrange $south 0 [expr {$half - 1}]] [dict get $pin_layers south] south \
    [expr {$core_x0 + $pin_edge_clearance}] [expr {$middle - $south_pitch}]
spread_pins [list $clock_pin] [dict get $pin_layers south] south $middle $middle
spread_pins [lrange $south $half end] [dict get $pin_layers south] south \
    [expr {$middle + $south_pitch}] [expr {$core_x1 - $pin_edge_clearance}]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

close $report
save_stage floorplan
