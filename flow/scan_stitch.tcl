# SETTINGS
set stitch_block [ord::get_db_block]
set stitch_units [$stitch_block getDbUnitsPerMicron]
set stitch_core_chains 7
set stitch_column [expr {4 * $stitch_units}]
set stitch_depth 4
set stitch_build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/jxl_rf"}]
set stitch_file $stitch_build/[expr {[info exists ::gp_stage] ? $::gp_stage : "global_place"}]/jxl_rf_scan_chains.txt
set stitch_clock_names {clk clk apb_pclk pclk}

# The port whose clock reaches a clock pin, through clock gates and clock buffers.
proc stitch_clock {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master"
        }
    }
}

# The clock of a register or SRAM, or an empty string for a cell without one.
proc stitch_register_clock {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            return [stitch_clock [$iterm getNet]]
        }
    }
    return ""
}

# A flop lands a crossing when a register of another clock lies within a few gates of
# its D pin. A chain must not end there, since scan_out would then load a synchronizer's
# first stage.
proc stitch_lands_crossing {flop clock depth} {
    set frontier [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set other [stitch_register_clock $inst]
                if {$other ne ""} {
                    if {$other ne $clock} {
                        return 1
                    }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Flops in columns of about 4 um, up one column and down the next, so that a chain
# enters and leaves its region on the south side, where its ports are.
proc stitch_order {flops column} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set width [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]
    set columns [expr {max(2, 2 * round($width / (2.0 * $column)))}]
    set ordered {}
    for {set c 0} {$c < $columns} {incr c} {
        set part [lrange $flops [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
        if {$c % 2} {
            lappend ordered {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend ordered {*}[lsort -integer -increasing -index 2 $part]
        }
    }
    return $ordered
}

# FLOPS BY CLOCK
set stitch_flops [dict create clk {} apb_pclk {}]
foreach inst [$stitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [stitch_register_clock $inst]
    if {![dict exists $stitch_flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from $clock"
    }
    dict lappend stitch_flops $clock [list $inst {*}[$inst getLocation]]
}

# CHAINS
# Chains 0 to 6 share the clk flops in strips from west to east, chain 7 takes pclk's.
set stitch_chains {}
set core_flops [lsort -integer -index 1 [dict get $stitch_flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $stitch_core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / $stitch_core_chains}] [expr {($chain + 1) * $count / $stitch_core_chains - 1}]]
    lappend stitch_chains [list clk [stitch_order $strip $stitch_column]]
}
lappend stitch_chains [list apb_pclk [stitch_order [dict get $stitch_flops apb_pclk] $stitch_column]]

# CHAIN ENDS
# A chain that would end on a flop that lands a crossing ends on the nearest flop before
# it that does not.
set ended {}
foreach entry $stitch_chains {
    lassign $entry clock flops
    set last [expr {[llength $flops] - 1}]
    set position $last
    while {$position >= 0 && [stitch_lands_crossing [lindex $flops $position 0] $clock $stitch_depth]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan_stitch: every flop of a $clock chain lands a crossing"
    }
    if {$position != $last} {
        set moved [lindex $flops $position]
        set flops [lreplace $flops $position $position]
        lappend flops $moved
    }
    lappend ended [list $clock $flops]
}
set stitch_chains $ended

# STITCH
[$stitch_block findNet scan_tie_low] setDoNotTouch 0
set test_mode [[$stitch_block findBTerm test_mode] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set chain 0
foreach entry $stitch_chains {
    lassign $entry clock flops
    set previous [[$stitch_block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $stitch_block scan_chain_${chain}_$position]
        }
        set previous [$qn getNet]
        incr position
    }

    # The RTL ties scan_out low. Behind any port buffer, the tie gives way to the gate.
    set sink [$stitch_block findBTerm "scan_out\[$chain\]"]
    set net [$sink getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            break
        }
        if {![string match BUF* $master]} {
            error "scan_stitch: scan_out\[$chain\] is driven by $master, not a tie"
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    set gate [odb::dbInst_create $stitch_block $and_master scan_out_gate_$chain]
    if {[$net getITermCount] + [$net getBTermCount] == 2} {
        $gate setLocation {*}[$inst getLocation]
        odb::dbInst_destroy $inst
    } else {
        $gate setLocation {*}[[lindex $flops end 0] getLocation]
        $sink disconnect
        set net [odb::dbNet_create $stitch_block scan_out_$chain]
        $sink connect $net
    }
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $net
    incr chain
}

set tie [$stitch_block findInst scan_tie_low]
set tie_net [$stitch_block findNet scan_tie_low]
if {[$tie_net getITermCount] != 1} {
    error "scan_stitch: [expr {[$tie_net getITermCount] - 1}] SI pins are left on the tie"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# CHAIN DESCRIPTION
file mkdir [file dirname $stitch_file]
set channel [open $stitch_file w]
puts $channel "jxl_rf scan chains, written by flow/scan_stitch.tcl after global placement."
puts $channel "SDFH flops output QN only, so a chain inverts at every flop. Each flop line gives its position,"
puts $channel "its instance, the inversions from scan_in to its SI pin (mod 2), and the inversions from its"
puts $channel "captured D to scan_out (mod 2)."
set chain 0
foreach entry $stitch_chains {
    lassign $entry clock flops
    set length [llength $flops]
    puts $channel ""
    puts $channel "chain $chain clock [dict get $stitch_clock_names $clock] length $length scan_in\[$chain\] scan_out\[$chain\]"
    set position 0
    foreach flop $flops {
        set name [string map {\\ ""} [[lindex $flop 0] getName]]
        puts $channel "$position $name [expr {$position % 2}] [expr {($length - $position) % 2}]"
        incr position
    }
    puts "scan_stitch: chain $chain on [dict get $stitch_clock_names $clock], $length flops"
    incr chain
}
close $channel
