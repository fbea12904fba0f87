set flow_dir [file dirname [file normalize [info script]]]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/jxl_rf"}]
set top jxl_rf

source $flow_dir/config.tcl

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $platform/lib/NLDM
set kit_lef $platform/lef
set vt_flavors {L R SL}
set tech_lef $kit_lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $kit_lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set sram_master fakeram_256x128
set sram_lef $kit_lef/$sram_master.lef
set site asap7sc7p5t

# LIBERTY
# The kit ships most views gzipped. They are unpacked once into the build folder.
file mkdir $build/lib
proc kit_liberty {corner_code} {
    global kit_lib build vt_flavors
    set files {}
    foreach flavor $vt_flavors {
        foreach source [lsort [glob $kit_lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}VT_${corner_code}_nldm_2*]] {
            if {[string match *_250407* $source]} {
                continue
            }
            set target $build/lib/[regsub {\.gz$} [file tail $source] ""]
            if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
                if {[file extension $source] eq ".gz"} {
                    exec gzip -dc $source > $target.partial
                } else {
                    file copy -force $source $target.partial
                }
                file rename -force $target.partial $target
            }
            lappend files $target
        }
    }
    return $files
}

# CORNERS
# The kit's SS and FF views of some RVT cells differ in their arcs, and its STA-1212 lines
# are known. The SRAM has a typical view only, so a copy under a second library name
# serves the fast corner.
suppress_message STA 1111
suppress_message STA 1212
set sram_fast $build/lib/${sram_master}_fast.lib
if {![file exists $sram_fast] || [file mtime $sram_fast] < [file mtime $kit_lib/$sram_master.lib]} {
    set text [exec cat $kit_lib/$sram_master.lib]
    set channel [open $sram_fast.partial w]
    puts $channel [regsub {library\s*\(\s*fakeram_256x128\s*\)} $text "library(${sram_master}_fast)"]
    close $channel
    file rename -force $sram_fast.partial $sram_fast
}
define_corners slow fast
foreach file [kit_liberty SS] {
    read_liberty -corner slow $file
}
read_liberty -corner slow $kit_lib/$sram_master.lib
foreach file [kit_liberty FF] {
    read_liberty -corner fast $file
}
read_liberty -corner fast $sram_fast

# DESIGN
# Cell choices, parasitics and derates need a linked design, so they are set here.
proc open_stage {previous} {
    global build top tech_lef cell_lefs sram_lef synth_netlist platform sram_master dont_use_cells
    if {$previous eq "synth"} {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_lef $sram_lef
        read_verilog $synth_netlist
        link_design $top
    } else {
        read_db $build/$previous/${top}_$previous.odb
    }
    set_dont_use $dont_use_cells

    # PARASITICS
    # The kit leaves M8 and M9 without resistance, and its clock wire estimate of 51 ohm/um
    # is far above the M5 that the clock tree uses.
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5

    # DERATES
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_master]
}

# KEEP-OUT ABOVE THE CORE
# Routing obstructions on every signal layer over the band from the given height in um to
# the die's top edge, across the die's width. The global and the detailed router both keep
# out of them.
proc top_keepout_create {keepout} {
    global signal_layers
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
    set high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
    set y [expr {round($keepout * $unit)}]
    if {$y <= [[$block getCoreArea] yMax] || $y >= [$die yMax]} {
        error "top_keepout_create: $keepout um is not between the core's top edge and the die's"
    }
    set count 0
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high} {
            odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] [$die yMax]
            incr count
        }
    }
    puts [format "top keep-out: %d layers blocked from %.3f um to the die's top edge" $count $keepout]
}

# Takes the keep-out's obstructions out again: every obstruction that lies wholly above the
# given height. Fails where none is found.
proc top_keepout_remove {keepout} {
    set block [ord::get_db_block]
    set y [expr {round($keepout * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] yMin] >= $y} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    if {$count == 0} {
        error "top_keepout_remove: no obstruction above $keepout um"
    }
    puts [format "top keep-out: %d obstructions taken out" $count]
}

# Sets the blockages of a LEF abstract written with -bloat_occupied_layers to reach the
# given height in um instead of the block's bounding box. Fails where the bounding box
# ends above that height or where the abstract has no blockage rectangle.
proc abstract_blockage_top {lef top} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set box [$block getBBox]
    if {[$box yMax] > round($top * $unit)} {
        error [format "abstract_blockage_top: the block reaches %.3f um, above %s um" [expr {[$box yMax] / double($unit)}] $top]
    }
    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set out {}
    set inside 0
    set count 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*RECT\s+\S+\s+\S+\s+\S+\s+)\S+(\s*;\s*)$} $line -> head tail]} {
            set line "$head$top$tail"
            incr count
        }
        lappend out $line
    }
    if {$count == 0} {
        error "abstract_blockage_top: no blockage rectangle in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    puts [format "abstract blockages: %d rectangles up to %s um; the block reaches %.3f um" $count $top [expr {[$box yMax] / double($unit)}]]
}

proc save_stage {stage} {
    global build top
    file mkdir $build/$stage
    write_db $build/$stage/${top}_$stage.odb
}
