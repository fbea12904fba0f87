package require json
yosys -import

# SETTINGS
set top jxl_rf
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/jxl_rf"}]
set out $build/synth
set neighbors [expr {[info exists ::env(NEIGHBORS_PER_CYCLE)] ? $::env(NEIGHBORS_PER_CYCLE) : 3}]
# The clk period of the grade: CLK_PERIOD_PS from make's GRADE, 943 when unset.
set period_ps [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 943}]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out $build/lib

# VT PLAN
# Everything is mapped to LVT here. SLVT is left to timing repair after placement, which
# must keep it under 32% of cells, and RVT to leakage recovery on paths with slack.
set vt L

# The smallest cells (xp) are left out to ease routing, as in the kit's own flow. Flops
# are DFFHQNx1 alone, whose scan twin replaces it at the floorplan, and the asynchronous
# DFFASRHQNx1 of the reset synchronizers.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DH* DL*}

# LIBERTY
# The kit ships most views gzipped. Plain copies go to the build folder, which the later
# stages share, so each copy is renamed into place only once it is whole.
set liberty {}
foreach source [lsort [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_SS_nldm_*]] {
    set target $build/lib/[regsub {\.gz$} [file tail $source] ""]
    if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
        if {[file extension $source] eq ".gz"} {
            exec gzip -dc $source > $target.partial
        } else {
            file copy -force $source $target.partial
        }
        file rename -force $target.partial $target
    }
    lappend liberty $target
}
set sequential [lsearch -inline $liberty *_SEQ_*]
set liberty_args {}
foreach lib $liberty {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# KIT CELLS AND SRAM AS BLACK BOXES
foreach lib $liberty {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $kit/fakeram_256x128.lib

# RTL
# The grade's design description (DESIGN from make), design.json when unset.
set channel [open [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "design.json"}]]
set design [json::json2dict [read $channel]]
close $channel
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}
read_slang --top $top -G NEIGHBORS_PER_CYCLE=$neighbors -D SYNTHESIS --ignore-assertions \
    {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# CLONED REGISTERS
# The front end puts keep on the wire alone, and opt_merge would fold the clones of a hot
# register back into one flop. Marking the flop that drives a keep wire stops that. A
# register without keep that equals a kept one still folds into it.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} c:* %i

# GENERIC SYNTHESIS
# The adders stay generic and ABC maps them with the rest of the logic, which gives faster
# arithmetic on ASAP7 than the kit's full and half adder cells. Registers are kept out of
# the ROM read ports (-nordff), so the seed tables stay logic and their address registers
# keep their names.
synth -top $top -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# FLOPS
dfflibmap -liberty $sequential {*}$dont_use_args
opt -purge

# LOGIC
# ABC maps for delay with area recovery, then buffers and sizes. With its default script
# the design missed the clock by 115 ps at SS, for 4% less area.
set abc_script "+strash;dch;map -B 0.9;topo;buffer -c;upsize -c;dnsize -c"
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $constraints "set_load 3.9"
close $constraints
abc -script $abc_script -D $period_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND NETLIST
hilomap -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L

# A port that would share its net with a register or a tie gets a buffer, so the netlist
# has no assign statements.
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
splitnets
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/${top}_synth.v

# REPORT
proc count {selection} {
    return [llength [tee -q -s result.string select -list {*}$selection]]
}
set cells [count t:*]
set buffers [count t:BUF*]
set ties [count t:TIE*]
set flops [count t:DFF*]
set slvt [count t:*_ASAP7_75t_SL]
set report $out/${top}_synth_stat.txt
tee -q -o $report stat {*}$liberty_args -liberty $kit/fakeram_256x128.lib
set channel [open $report a]
puts $channel "NEIGHBORS_PER_CYCLE $neighbors"
puts $channel "cells $cells"
puts $channel "cells without buffers and ties [expr {$cells - $buffers - $ties}]"
puts $channel "flops $flops"
puts $channel "slvt cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
close $channel
