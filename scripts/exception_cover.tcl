# Breaks down what each timing exception of one sign-off mode covers on the final database:
# start points, endpoints by class, and the endpoints that are timed only under it. It
# fails when an SDC exception is not in its table below, when an exception covers nothing,
# when a functional data endpoint is timed only under an exception, or when, in shift mode,
# a timed path leaves a reset synchronizer's flops (the reason of the shift SDC's false
# paths to their reset pins).
#
#   MODE=func|shift DB=... SPEF=... SDC=... openroad -exit scripts/exception_cover.tcl
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/config_late.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final/${top}_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/${top}_SS.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get [dict create func $func_sdc shift $shift_sdc] $mode]}]
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# EXCEPTIONS OF EACH MODE
# kind, the SDC command's arguments as written, and the query of the paths it covers: a
# start (port or launching clock) and the capture side (clock, or a pin pattern).
set table {
    func {
        case {0 [get_ports test_mode]} {port test_mode}
        case {0 [get_ports scan_en]} {port scan_en}
        case {0 [get_ports {scan_in[*]}]} {port scan_in*}
        path {set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period} {from_port rst_n}
        path {set_false_path -hold -from [get_ports rst_n]} {from_port rst_n}
        path {set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000} {from_port apb_presetn}
        path {set_false_path -hold -from [get_ports apb_presetn]} {from_port apb_presetn}
        path {set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period} {clocks pclk clk}
        path {set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]} {clocks pclk clk}
        path {set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000} {clocks clk pclk}
        path {set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]} {clocks clk pclk}
    }
    shift {
        case {1 [get_ports test_mode]} {port test_mode}
        path {set_false_path -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.*/RESETN}]} {port_to_pins rst_n u_core_reset_sync.*/RESETN}
        path {set_false_path -from [get_ports apb_presetn] -to [get_pins {u_apb_reset_sync.*/RESETN}]} {port_to_pins apb_presetn u_apb_reset_sync.*/RESETN}
        path {set_false_path -setup -from [get_ports apb_presetn] -to [get_ports apb_pready]} {port_to_pins apb_presetn apb_pready}
        path {set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000} {clocks pclk clk}
        path {set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]} {clocks pclk clk}
        path {set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000} {clocks clk pclk}
        path {set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]} {clocks clk pclk}
    }
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# The SDC's exception commands, each on one line, must be the table's.
set channel [open $sdc]
set text [read $channel]
close $channel
set written {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing|set_clock_groups)\s} $line]} {
        lappend written [string trim $line]
    } elseif {[regexp {^\s*set_case_analysis\s+(.*)$} $line -> arguments]} {
        lappend written "case [string trim $arguments]"
    }
}
set known {}
foreach {kind command query} [dict get $table $mode] {
    lappend known [expr {$kind eq "case" ? "case $command" : $command}]
}
foreach line $written {
    if {[lsearch -exact $known $line] < 0} {
        fail "exception not in the table of this script: $line"
    }
}
foreach line $known {
    if {[lsearch -exact $written $line] < 0} {
        fail "exception of the table not in $sdc: $line"
    }
}
if {$failures > 0} {
    puts "EXCEPTION COVER FAILED: $failures failures"
    exit 1
}

# DESIGN
# One corner is enough: which paths an exception covers does not depend on delays.
read_db $database
read_spef -corner slow $spef
set ::clock_tree_built 1
read_sdc $sdc
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave
# every gated register unclocked in shift mode. The ICGs' SE pins are therefore held at 0
# here: the clock then passes as in an open gate, and only the gates' enable checks differ.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

proc endpoint_class {name} {
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    set pin [regsub {^.*/} $name ""]
    set cell [get_cells -quiet -of_objects [get_pins $name]]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        return "SRAM [regsub {\[\d+\]$} $pin ""]"
    }
    if {$pin eq "D" && [string match *first_stage/D $name]} {
        return "synchronizer D"
    }
    return $pin
}
# A functional data endpoint: a register's D, an SRAM pin or an output port.
proc is_data {class} {
    return [expr {$class in {D port} || [string match "SRAM *" $class]}]
}
proc path_ends {args} {
    return [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 {*}$args]
}
proc timed_endpoints {} {
    set names {}
    foreach end [path_ends -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_property $end endpoint]] 1
    }
    return $names
}
proc classes {names} {
    set counts {}
    foreach name $names {
        dict incr counts [endpoint_class $name]
    }
    set words {}
    foreach class [lsort [dict keys $counts]] {
        lappend words "$class [dict get $counts $class]"
    }
    return [join $words ", "]
}

# A path from an unclocked port under a max delay has no endpoint clock: the query then
# gives NULL, which is tested before its name is asked for, so that no ERROR line is printed.
proc endpoint_clock {end} {
    set clock [get_property $end endpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} {
        return [get_full_name $clock]
    }
    set pin [get_property $end endpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return ""
    }
    set clocks {}
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        foreach clock [get_property $clock_pin clocks] {
            lappend clocks [get_full_name $clock]
        }
    }
    return [lindex $clocks 0]
}

# Covered endpoints with their capture clock, and start points, of each query.
proc cover {query} {
    lassign $query kind first second
    set ends {}
    set starts {}
    switch $kind {
        port {
            error "case analysis is covered apart"
        }
        from_port {
            foreach end [path_ends -from [get_ports $first] -endpoint_path_count 1 -unique_paths_to_endpoint] {
                # A path under a max delay from an unclocked port has no capture clock here:
                # the endpoint's own register clock is taken instead.
                dict set ends [get_full_name [get_property $end endpoint]] [endpoint_clock $end]
            }
            dict set starts $first 1
        }
        clocks {
            foreach end [path_ends -from [get_clocks $first] -to [get_clocks $second] -endpoint_path_count 100 -unique_paths_to_endpoint] {
                dict set ends [get_full_name [get_property $end endpoint]] $second
                dict set starts [get_full_name [get_property $end startpoint]] 1
            }
        }
        port_to_pins {
            set reached {}
            foreach pin [get_fanout -from [get_ports $first] -endpoints_only -flat] {
                dict set reached [get_full_name $pin] 1
            }
            foreach pin [concat [get_pins -quiet $second] [get_ports -quiet $second]] {
                if {![dict exists $reached [get_full_name $pin]]} {
                    continue
                }
                # An output port is captured by the clock of its output delay.
                set clock ""
                if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                    foreach end [path_ends -to $pin -endpoint_path_count 1] {
                        set clock [endpoint_clock $end]
                    }
                }
                dict set ends [get_full_name $pin] $clock
            }
            dict set starts $first 1
        }
    }
    return [list $ends [dict keys $starts]]
}
# An endpoint is timed otherwise when a path from its own capture clock, not from the
# exception's start, reaches it.
proc timed_otherwise {name clock excepted_starts} {
    if {$clock eq ""} {
        return 0
    }
    set target [expr {[get_ports -quiet $name] ne "" ? [get_ports $name] : [get_pins $name]}]
    foreach end [path_ends -from [get_clocks $clock] -to $target -endpoint_path_count 4] {
        if {[get_full_name [get_property $end startpoint]] ni $excepted_starts} {
            return 1
        }
    }
    return 0
}

puts "Exceptions of mode $mode ($sdc) on $database"
set base [timed_endpoints]
puts "Endpoints timed in mode $mode: [dict size $base]"
set index 0
set total {}
foreach {kind command query} [dict get $table $mode] {
    incr index
    if {$kind eq "case"} {
        regexp {^(\S+)} $command -> value
        set port [lindex $query 1]
        unset_case_analysis [get_ports $port]
        set freed [timed_endpoints]
        set_case_analysis $value [get_ports $port]
        set covered {}
        foreach name [dict keys $freed] {
            if {![dict exists $base $name]} {
                lappend covered $name
            }
        }
        puts [format "%2d. set_case_analysis %s: start points: port %s; endpoints untimed in this mode that the constant alone removes: %d (%s)" \
            $index $command $port [llength $covered] [classes $covered]]
        foreach name $covered {
            dict set total $name 1
            if {$mode eq "func" && [is_data [endpoint_class $name]]} {
                fail "$name ([endpoint_class $name]) is untimed in functional mode under the case analysis of $port"
            }
        }
        continue
    }
    lassign [cover $query] ends starts
    # A path from the capture clock is never under an exception between two clocks; one
    # from the exception's port is.
    set excepted [expr {[lindex $query 0] eq "clocks" ? {} : $starts}]
    set only {}
    foreach name [dict keys $ends] {
        dict set total $name 1
        if {![timed_otherwise $name [dict get $ends $name] $excepted]} {
            lappend only $name
        }
    }
    puts [format "%2d. %s: start points: %d; endpoints: %d (%s); timed only under it: %d (%s)" \
        $index $command [llength $starts] [dict size $ends] [classes [dict keys $ends]] [llength $only] [classes $only]]
    if {[dict size $ends] == 0} {
        fail "$command covers no endpoint"
    }
    foreach name $only {
        if {[is_data [endpoint_class $name]]} {
            fail "$name ([endpoint_class $name]) is timed only under: $command"
        }
    }
}
puts "Endpoints that some exception of mode $mode covers: [dict size $total]"

# The shift SDC's false paths to the synchronizers' reset pins rest on test mode selecting
# the port over the synchronizer's output: no timed path may leave a synchronizer's flops
# for a pin outside that synchronizer.
if {$mode eq "shift"} {
    set leaving 0
    set inside 0
    foreach sync {u_core_reset_sync u_apb_reset_sync} {
        set clock_pins [get_pins "$sync.*/CLK"]
        if {[llength $clock_pins] != 2} {
            fail "$sync has [llength $clock_pins] flops, 2 expected"
        }
        foreach end [find_timing_paths -from $clock_pins -path_delay min_max -scenes slow -group_path_count 1000 -endpoint_path_count 10] {
            if {[string match "$sync.*" [get_full_name [get_property $end endpoint]]]} {
                incr inside
            } else {
                incr leaving
                puts "     timed path from $sync to [get_full_name [get_property $end endpoint]]"
            }
        }
    }
    puts "Timed paths from the reset synchronizers' flops in shift mode: $inside inside them, $leaving leaving them"
    if {$leaving != 0} {
        fail "in shift mode $leaving timed paths leave the reset synchronizers"
    }
}

if {$failures > 0} {
    puts "EXCEPTION COVER FAILED: $failures failures"
    exit 1
}
puts "EXCEPTION COVER PASSED"
