source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

# The Vt stage follows the ECO stage, on its routed database and the parasitics extracted
# from it. The ECO's edits are judged before their routing, where a new net has no
# parasitics, so a few nets can come out of routing over the slew limit or below the setup
# margin. Here the driver of each such net, and the logic of each such path, takes its SLVT
# twin. A twin has the same outline and pins, so no cell moves and no wire changes, and the
# extracted parasitics stay valid.
open_stage eco
set ::clock_tree_built 1
read_sdc $flow_sdc
set out $build/eco_vt
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco/${top}_eco.spef
}

set rounds 3
set report [open $out/${top}_eco_vt.rpt w]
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

# The SLVT twin of a master, or nothing where it has none or is SLVT already.
proc vt_twin {master_name} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    if {$twin eq $master_name || [$db findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}
# Pins over the slew limit at any corner, read from the verbose report.
proc slew_violators {round} {
    global out top
    set file $out/${top}_eco_vt_slew_$round.rpt
    report_check_types -max_slew -violators -verbose > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+) } $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

note_figures Before
set swapped 0
set left {}
for {set round 1} {$round <= $rounds} {incr round} {
    set violators [slew_violators $round]
    set drivers {}
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm ne "" && $iterm ne "NULL"} {
                dict set drivers [$iterm getInst] [get_full_name $driver]
            }
        }
    }
    set changed 0
    foreach inst [dict keys $drivers] {
        set master_name [[$inst getMaster] getName]
        set twin [vt_twin $master_name]
        if {$twin eq ""} {
            dict set left [dict get $drivers $inst] $master_name
            continue
        }
        $inst swapMaster [$db findMaster $twin]
        note "Round $round: [$inst getName] from $master_name to $twin"
        incr swapped
        incr changed
    }
    note "Round $round: [llength $violators] pins over the slew limit, $changed drivers to SLVT"
    if {$changed == 0} {
        break
    }
}
set violators [slew_violators final]
note "Pins over the slew limit after the rounds: [llength $violators]"
dict for {driver master_name} $left {
    note "No SLVT twin for $driver ($master_name)"
}

# SETUP
# The ECO judges setup before its routing, and routing can leave a few endpoints below its
# margin. The logic cells of the worst paths into each such endpoint take the SLVT twin, as
# in the ECO's own setup rounds; flops, clock gates, the SRAM and clock tree cells keep theirs.
set setup_margin 5
set setup_rounds 4
set setup_paths 10
proc keeps_master {inst} {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master_name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

for {set round 1} {$round <= $setup_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count $setup_paths -unique_paths_to_endpoint -slack_max $setup_margin]
    set cells {}
    set endpoints {}
    foreach path_end $path_ends {
        dict set endpoints [get_full_name [[$path_end path] pin]] 1
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "" && $iterm ne "NULL"} {
                dict set cells [$iterm getInst] 1
            }
        }
    }
    set changed 0
    foreach inst [dict keys $cells] {
        if {[keeps_master $inst]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        set twin [vt_twin $master_name]
        if {$twin ne ""} {
            $inst swapMaster [$db findMaster $twin]
            incr changed
        }
    }
    incr swapped $changed
    note [format "Setup round %d: %d endpoints below %.1f ps, %d cells to SLVT, WNS now %.1f ps" \
        $round [dict size $endpoints] $setup_margin $changed [sta::worst_slack -max -scene slow]]
    if {$changed == 0} {
        break
    }
}

note "Cells to SLVT: $swapped"
note_figures After

save_stage eco_vt
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $out/${top}_eco_vt_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $out/${top}_eco_vt_after.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/${top}_eco_vt_after.rpt
