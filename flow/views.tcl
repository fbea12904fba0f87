source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

open_stage final
set ::clock_tree_built 1
read_sdc $func_sdc
set out $build/views
file mkdir $out

# Every view of the hand-off goes into this folder, and each is read back once at the end
# by the tool that uses it (flow/views_check.tcl).
foreach file [glob -nocomplain $out/${top}*] {
    file delete $file
}

file mkdir $out/work

# GDS, LEF ABSTRACT, NETLIST AND SCAN CHAINS
file copy -force $build/final/${top}.gds $out/${top}.gds
write_abstract_lef -bloat_occupied_layers $out/${top}.lef
if {$views_blockage_top ne ""} {
    abstract_blockage_top $out/${top}.lef $views_blockage_top
}
file copy -force $build/final/${top}_final.v $out/${top}.v
file copy -force $build/global_place/${top}_scan_chains.txt $out/${top}_scan_chains.txt

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS and FF files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach {corner code} {slow SS fast FF} {
    write_spef $out/${top}_$code.spef
    read_spef -corner $corner $out/${top}_$code.spef
}

# FINAL TIMING
set report [open $out/${top}_views.rpt w]
foreach corner {slow fast} {
    puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report

# SDC OF EACH MODE
# write_sdc resolves the port budgets that the committed SDC computes at run time, so the
# hand-off SDC sources no file. Each is written in a session of the slow corner alone, so
# that it names only the libraries that an integrator reads.
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    set script $out/work/${top}_${mode}_sdc.tcl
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
    puts $channel "read_sdc [file normalize $sdc]"
    puts $channel "write_sdc [file normalize $out/${top}_$mode.sdc]"
    close $channel
    file delete $out/${top}_$mode.sdc
    exec openroad -exit -no_init -threads $threads $script > $out/work/${top}_${mode}_sdc.log 2>@1
    if {![file exists $out/${top}_$mode.sdc]} {
        error "No $mode mode SDC, see $out/work/${top}_${mode}_sdc.log"
    }
}

# SESSIONS OF ONE CORNER
# With both corners loaded, the timing model of the fast corner gets the slow clock to
# output, so each Liberty view is written in a session of its own. The model's SDC is the
# resolved functional SDC without its driving cells, whose delay would otherwise be counted
# into every arc. The models carry the clock's insertion delay to the registers as
# min_clock_tree_path and max_clock_tree_path arcs of each clock pin.
set channel [open $out/${top}_func.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] ""]
close $channel
file mkdir $out/work
set channel [open $out/work/${top}_model.sdc w]
puts -nonewline $channel $constraints
close $channel

foreach code {SS FF} {
    set script $out/work/${top}_${code}_model.tcl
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
    puts $channel "read_sdc [file normalize $out/work/${top}_model.sdc]"
    puts $channel "set_clock_latency -source 0 \[all_clocks\]"
    puts $channel "write_timing_model -library_name ${top}_$code -cell_name $top [file normalize $out/${top}_$code.lib]"
    close $channel
    file delete $out/${top}_$code.lib
    exec openroad -exit -no_init -threads $threads $script > $out/work/${top}_${code}_model.log 2>@1
    if {![file exists $out/${top}_$code.lib]} {
        error "No timing model at $code, see $out/work/${top}_${code}_model.log"
    }
}

# READ-BACK
# Each view is read once by the tool that uses it, in a session of its own, from the
# folder alone. The stage fails when a view is missing, empty or not read cleanly.
exec openroad -exit -no_init -threads $threads [file join $flow_dir views_check.tcl] \
    > $out/work/${top}_views_check.log 2>@1
