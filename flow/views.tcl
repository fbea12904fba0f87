source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

open_stage final
set ::clock_tree_built 1
read_sdc $func_sdc
set out $build/views
file mkdir $out

# LEF ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $out/${top}.lef
file copy -force $build/final/${top}_final.v $out/${top}.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS and FF files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach {corner code} {slow SS fast FF} {
    write_spef $out/${top}_$code.spef
    read_spef -corner $corner $out/${top}_$code.spef
}

# FUNCTIONAL SDC AND FINAL TIMING
write_sdc $out/${top}_func.sdc
set report [open $out/${top}_views.rpt w]
foreach corner {slow fast} {
    puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report

# SESSIONS OF ONE CORNER
# With both corners loaded, the timing model of the fast corner gets the slow clock to
# output, so each Liberty view is written in a session of its own. The model's SDC has
# no driving cell, whose delay would otherwise be counted into every arc.
set channel [open $func_sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] ""]
close $channel
set channel [open $out/${top}_model.sdc w]
puts -nonewline $channel $constraints
close $channel

foreach code {SS FF} {
    set script $out/${top}_${code}_model.tcl
    set channel [open $script w]
    puts $channel "suppress_message STA 1111"
    puts $channel "suppress_message STA 1212"
    puts $channel "read_db [file normalize $build/final/${top}_final.odb]"
    foreach file [kit_liberty $code] {
        puts $channel "read_liberty [file normalize $file]"
    }
    puts $channel "read_liberty $kit_lib/$sram_master.lib"
    puts $channel "read_spef [file normalize $out/${top}_$code.spef]"
    puts $channel "set ::clock_tree_built 1"
    puts $channel "read_sdc [file normalize $out/${top}_model.sdc]"
    puts $channel "set_clock_latency -source 0 \[all_clocks\]"
    puts $channel "write_timing_model -library_name ${top}_$code -cell_name $top [file normalize $out/${top}_$code.lib]"
    close $channel
    file delete $out/${top}_$code.lib
    exec openroad -exit -no_init -threads $threads $script > $out/${top}_${code}_model.log 2>@1
    if {![file exists $out/${top}_$code.lib]} {
        error "No timing model at $code, see $out/${top}_${code}_model.log"
    }
}

# SHIFT MODE SDC
set script $out/${top}_shift_sdc.tcl
set channel [open $script w]
puts $channel "suppress_message STA 1111"
puts $channel "suppress_message STA 1212"
puts $channel "read_db [file normalize $build/final/${top}_final.odb]"
foreach file [kit_liberty SS] {
    puts $channel "read_liberty [file normalize $file]"
}
puts $channel "read_liberty $kit_lib/$sram_master.lib"
puts $channel "read_spef [file normalize $out/${top}_SS.spef]"
puts $channel "set ::clock_tree_built 1"
puts $channel "read_sdc [file normalize $shift_sdc]"
puts $channel "write_sdc [file normalize $out/${top}_shift.sdc]"
close $channel
file delete $out/${top}_shift.sdc
exec openroad -exit -no_init -threads $threads $script > $out/${top}_shift_sdc.log 2>@1
if {![file exists $out/${top}_shift.sdc]} {
    error "No shift mode SDC, see $out/${top}_shift_sdc.log"
}
