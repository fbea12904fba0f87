# Clock insertion delay and skew of clk and pclk on the final database at one corner, in a
# session of its own: at all registers, at the port registers of each pin edge, and at the
# six SRAM clock pins with their offset from the registers. Delays are the rising arrival
# at each clock pin from the clock port, with the SDC's derates removed.
#
#   CORNER=SS|FF DB=... SPEF=... openroad -exit scripts/clock_figures.tcl
set check_name "CLOCK FIGURES"
source [file join [file dirname [file normalize [info script]]] one_corner.tcl]
unset_timing_derate

# Rising arrival at each clock pin; a pin without one fails.
proc figures {label pins} {
    global corner
    if {[llength $pins] == 0} {
        fail "$label: no clock pins"
    }
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            fail "$label: [get_full_name $pin] has no clock arrival ($arrival)"
        }
        lappend values $arrival
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%s %-40s %6d pins  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps" \
        $corner $label [llength $pins] $low $mean $high [expr {$high - $low}]]
    return $mean
}
proc clock_pins_of {pins} {
    set result {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
            dict set result [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $result]
}
# Registers that a port reaches, or that reach a port, through logic alone.
proc port_registers {inputs outputs} {
    set pins {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            lappend pins $pin
        }
    }
    set result [clock_pins_of $pins]
    if {[llength $outputs]} {
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            if {[get_ports -quiet [get_full_name $pin]] eq ""} {
                lappend result $pin
            }
        }
    }
    return $result
}

set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
if {[llength $sram_pins] != 6} {
    fail "[llength $sram_pins] SRAM clock pins, 6 expected"
}
set sram_names {}
foreach pin $sram_pins {
    dict set sram_names [get_full_name $pin] 1
}
foreach clock {clk pclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $sram_names [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set mean($clock) [figures "$clock, all registers" $pins]
    set registers($clock) {}
    foreach pin $pins {
        dict set registers($clock) [get_full_name $pin] 1
    }
}
# Port registers are those of the edge's clock that a port reaches or that reach a port.
proc of_clock {clock pins} {
    global registers
    set result {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $registers($clock) $name]} {
            dict set result $name $pin
        }
    }
    return [dict values $result]
}
figures "clk, west port registers (pix_in_*)" [of_clock clk [port_registers {pix_in_valid pix_in_data* pix_in_sigma* pix_in_last} {pix_in_ready}]]
figures "clk, east port registers (pix_out_*)" [of_clock clk [port_registers {pix_out_ready} {pix_out_valid pix_out_data* pix_out_last}]]
figures "pclk, south port registers (apb_*)" [of_clock pclk [port_registers {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}]]
set sram_mean [figures "clk, SRAM clock pins" $sram_pins]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%s   %-60s %6.1f ps, %+6.1f ps from the mean of the clk registers" \
        $corner [get_full_name $pin] $arrival [expr {$arrival - $mean(clk)}]]
}
puts "CLOCK FIGURES PASSED"
