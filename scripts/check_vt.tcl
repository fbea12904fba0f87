set database $::env(DB)
set limit_pct 32.0

read_db $database
set block [ord::get_db_block]

# CELL COUNT BY THRESHOLD VOLTAGE
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
        puts "check_vt: FAIL no threshold flavor in cell [$master getName] of [$inst getName]"
        exit 1
    }
    dict incr counts $flavor
    incr total
}

if {$total == 0} {
    puts "check_vt: FAIL no standard cells in $database"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), SRAM-Vt %d" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share [dict get $counts SRAM]]
if {$share > $limit_pct} {
    puts [format "check_vt: FAIL SLVT share %.1f%% is above %.0f%%" $share $limit_pct]
    exit 1
}
puts "check_vt: PASS"
