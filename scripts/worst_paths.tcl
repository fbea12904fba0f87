# The ten worst setup paths at SS or hold paths at FF of the functional mode on the final
# database, one corner a session: start and end unit, logic depth, the half-perimeter wire
# length of the path's nets and whether an SRAM is on the path. At SS it also gives the worst
# slack of each line buffer's read path, from the SRAM to the capture registers. Figures of
# paths through an SRAM rest on its typical-only view and are estimates.
#
#   CORNER=SS|FF DB=... SPEF=... openroad -exit scripts/worst_paths.tcl
set check_name "WORST PATHS"
source [file join [file dirname [file normalize [info script]]] one_corner.tcl]
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# The unit of a register or SRAM by its name, as in the layout picture.
proc unit_of {name} {
    if {[regexp {^u_(gaborish|pass0|pass1|pass2)_(lines|window)} $name] || [string match u_sigma_store* $name]} {
        return "lines and windows"
    }
    if {[regexp {^u_(gaborish|pass0|pass1|pass2)[.]} $name -> stage]} {
        return $stage
    }
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    return "control and APB"
}
proc describe {end} {
    global block units_per_um sram_master
    set path [$end path]
    set pins [$path pins]
    set depth 0
    set length 0
    set sram no
    set nets {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq $sram_master} {
                set sram yes
            }
            if {[get_property $pin direction] eq "output"} {
                incr depth
            }
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
            dict set nets [get_full_name $net] 1
            # The half perimeter of the net's pins: the routed length is not read here.
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net ne "NULL"} {
                set box [$db_net getTermBBox]
                incr length [expr {[$box dx] + [$box dy]}]
            }
        }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_unit [unit_of [regsub {/[^/]*$} $start ""]]
    set end_unit [unit_of [regsub {/[^/]*$} $finish ""]]
    # The launching register's clock-to-output is the first output on the path.
    return [format "%8.1f ps  depth %2d  HPWL %7.1f um  SRAM %-3s  %s (%s) -> %s (%s)" \
        [get_property $end slack] [expr {$depth - 1}] [expr {$length / double($units_per_um)}] $sram \
        $start $start_unit $finish $end_unit]
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $ends] < 10} {
    fail "[llength $ends] $side paths at $corner, 10 expected"
}
puts "Ten worst [expr {$side eq "max" ? "setup" : "hold"}] paths of the functional mode at $corner, one an endpoint"
set index 0
foreach end [lrange $ends 0 9] {
    incr index
    puts [format "%2d. %s" $index [describe $end]]
}

if {$corner eq "SS"} {
    puts "Line-buffer read paths at SS, from each SRAM to the registers it feeds (estimates)"
    set srams [get_cells -filter "ref_name == $sram_master" *]
    if {[llength $srams] != 6} {
        fail "[llength $srams] SRAMs, 6 expected"
    }
    foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
        set read [find_timing_paths -path_delay max -from [get_cells $sram] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $read] == 0} {
            fail "no timed path from $sram"
        }
        puts "    [describe [lindex $read 0]]"
    }
}
puts "WORST PATHS PASSED"
