# SCAN FLOPS
# Every plain flop becomes an SDFH with the same D, CLK and QN. The reset synchronizers
# use the kit's asynchronous flop, which has no scan twin, so the query on masters leaves
# them out.
set scan_block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$scan_block findNet scan_en]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
    error "scan_replace: SDFHx1_ASAP7_75t_L or the net of scan_en is missing"
}

# SI waits for stitching after global placement on one low tie. The net is kept from
# repair, which would otherwise split it into a tie cell for every flop.
set scan_tie [odb::dbInst_create $scan_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set scan_tie_net [odb::dbNet_create $scan_block scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

set scan_count 0
foreach inst [$scan_block getInsts] {
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $scan_block $scan_master $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_tie_net
    incr scan_count
}
$scan_tie_net setDoNotTouch 1
puts "scan_replace: $scan_count flops replaced by SDFHx1_ASAP7_75t_L"
