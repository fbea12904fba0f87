# A timing session of one corner on the final database, for the project's own reports: the
# kit's Liberty of CORNER as the flow unpacked it, the SRAM's view, the database, the SPEF of
# that corner and the functional SDC. The sourcing script sets check_name first; a missing
# input fails with it.
#
#   CORNER=SS|FF DB=... SPEF=... (defaults: the final database and the views' SPEF)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/jxl_rf"}]
set top jxl_rf
source $flow_dir/config_late.tcl
set corner $::env(CORNER)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final/${top}_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/${top}_$corner.spef"}]
set sram_master fakeram_256x128

proc fail {text} {
    global check_name
    puts "FAIL $text"
    puts "$check_name FAILED"
    exit 1
}

set libraries [lsort [glob -nocomplain $build/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]]
if {[llength $libraries] != 15} {
    fail "[llength $libraries] Liberty files of corner $corner in $build/lib, 15 expected"
}
foreach file [list $database $spef] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
suppress_message STA 1212
foreach file $libraries {
    read_liberty $file
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram_master.lib
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
