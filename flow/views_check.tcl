source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

# Reads each hand-off view once, from the views folder alone, with the tool that uses it:
# the LEF abstract with both Liberty models in OpenROAD, each SDC with the SPEF of its
# corner in OpenSTA on the netlist, the GDS in KLayout, and the scan chain description.
# Any missing or empty view, or any view not read cleanly, fails the stage.
set out $build/views
set failures 0
proc check {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok   $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# FILES
set views {}
foreach suffix {.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc _scan_chains.txt} {
    set file $out/${top}$suffix
    lappend views $file
    check {[file exists $file] && [file size $file] > 0} "[file tail $file] present and not empty"
}
if {$failures > 0} {
    puts "VIEWS CHECK FAILED: $failures failures"
    exit 1
}
foreach mode {func shift} {
    set channel [open $out/${top}_$mode.sdc]
    set text [read $channel]
    close $channel
    check {![regexp -line {^\s*source\s} $text]} "${top}_$mode.sdc sources no file"
}

# LEF ABSTRACT WITH BOTH LIBERTY MODELS
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
set lef_lib [odb::read_lef $lef_db $out/${top}.lef]
set master [$lef_db findMaster $top]
check {$master ne "NULL" && [$master isBlock]} "LEF abstract holds the block $top"
set lef_pins {}
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
}
set lef_pins [lsort $lef_pins]
read_liberty -corner slow $out/${top}_SS.lib
read_liberty -corner fast $out/${top}_FF.lib
foreach code {SS FF} {
    set cell [get_lib_cells -quiet ${top}_$code/$top]
    check {$cell ne ""} "${top}_$code.lib has the cell $top"
    set lib_pins {}
    if {$cell ne ""} {
        foreach port [get_lib_pins -quiet ${top}_$code/$top/*] {
            dict set lib_pins [get_property $port name] 1
        }
    }
    # Liberty lists a bus by its name: a LEF pin matches its own name or its bus.
    set matched 0
    foreach pin $lef_pins {
        if {[dict exists $lib_pins $pin] || [dict exists $lib_pins [regsub {\[\d+\]$} $pin ""]]} {
            incr matched
        }
    }
    check {[llength $lef_pins] > 0 && $matched == [llength $lef_pins]} \
        "${top}_$code.lib has all [llength $lef_pins] signal pins of the LEF abstract ($matched)"
}

# SDC AND SPEF ON THE NETLIST
# Each mode in an OpenSTA session of its own, with the Liberty and the SPEF of one corner.
foreach {mode code} {func SS shift FF} {
    set script $out/work/${top}_read_$mode.tcl
    set channel [open $script w]
    foreach file [kit_liberty $code] {
        puts $channel "read_liberty [file normalize $file]"
    }
    puts $channel "read_liberty $kit_lib/$sram_master.lib"
    # The kit's own Liberty warnings come before this line and are not counted.
    puts $channel "puts \"views:\""
    puts $channel "read_verilog [file normalize $out/${top}.v]"
    puts $channel "link_design $top"
    puts $channel "read_spef [file normalize $out/${top}_$code.spef]"
    puts $channel "read_sdc [file normalize $out/${top}_$mode.sdc]"
    puts $channel "puts \"clocks: \[llength \[all_clocks\]\]\""
    # An unannotated driver passes only where its net has no load: unread inputs, the
    # clock tree's dummy loads and the SRAMs' unused read bits.
    puts $channel {
        sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set loaded 0
        set unloaded 0
        foreach line [split $annotation "\n"] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set object [get_pins -quiet $name]
            if {$object ne ""} {
                set net [get_nets -quiet -of_objects $object]
            } else {
                set net [get_nets -quiet $name]
            }
            set loads 0
            if {$net ne "" && $net ne "NULL"} {
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {[get_property $pin direction] eq "input"} {
                        incr loads
                    }
                }
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
            }
            if {$loads > 0} {
                incr loaded
                puts "unannotated driver with loads: $name"
            } else {
                incr unloaded
            }
        }
        puts "unannotated drivers: $loaded with loads, $unloaded without"
    }
    puts $channel "report_wns"
    puts $channel "report_worst_slack -min"
    close $channel
    set log $out/work/${top}_read_$mode.log
    set failed [catch {exec sta -no_init -no_splash -exit $script > $log 2>@1} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    check {!$failed} "OpenSTA read the netlist, ${top}_$code.spef and ${top}_$mode.sdc ($log)"
    set views_text [expr {[regexp {views:\n(.*)$} $text -> rest] ? $rest : ""}]
    check {$views_text ne ""} "the session reached the views"
    set warnings [regexp -all -line {^(Warning|Error)} $views_text]
    check {$warnings == 0} "no warning or error while reading the views ($warnings)"
    check {[regexp {clocks: 2} $views_text]} "${top}_$mode.sdc defines clk and pclk"
    set annotated [regexp {unannotated drivers: (\d+) with loads, (\d+) without} $views_text -> loaded unloaded]
    check {$annotated && $loaded == 0} \
        "every driver with loads annotated from ${top}_$code.spef ([expr {$annotated ? "$loaded with loads, $unloaded without" : "no report"}])"
}

# GDS
set script $out/work/${top}_read_gds.py
set channel [open $script w]
puts $channel "import klayout.db as db"
puts $channel "layout = db.Layout()"
puts $channel "layout.read(gds)"
puts $channel "cell = layout.cell(top)"
puts $channel "box = cell.dbbox()"
puts $channel "print('top', cell.name, round(box.width(), 3), round(box.height(), 3))"
close $channel
set failed [catch {exec klayout -zz -rd gds=$out/${top}.gds -rd top=$top -r $script} text]
set gds_ok [regexp -line {^top (\S+) (\S+) (\S+)$} $text -> name width height]
check {!$failed && $gds_ok} "KLayout read ${top}.gds with its top cell $top"
if {$gds_ok && $master ne "NULL"} {
    set units [[$lef_db getTech] getDbUnitsPerMicron]
    set lef_width [expr {[$master getWidth] / double($units)}]
    set lef_height [expr {[$master getHeight] / double($units)}]
    check {abs($width - $lef_width) < 0.01 && abs($height - $lef_height) < 0.01} \
        "GDS outline $width x $height um is the LEF abstract's $lef_width x $lef_height um"
}

# SCAN CHAINS
set channel [open $out/${top}_scan_chains.txt]
set text [read $channel]
close $channel
set chains [regexp -all -line -inline {^chain (\d+) clock (\S+) length (\d+) (\S+) (\S+)$} $text]
set declared 0
foreach {line index clock length scan_in scan_out} $chains {
    incr declared $length
}
set flops [regexp -all -line {^\d+ \S+ [01] [01]$} $text]
check {[llength $chains] / 6 == 8} "scan chain description lists 8 chains"
check {$declared > 0 && $declared == $flops} "scan chain description: $flops flop lines, $declared declared"

if {$failures > 0} {
    puts "VIEWS CHECK FAILED: $failures failures"
    exit 1
}
puts "VIEWS CHECK PASSED"
