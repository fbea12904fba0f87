source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block pins of both nets. M7 carries only the drop from M8 to M6
# under each M9 strap, because pdngen builds no stacked via from M5 to M8 over the rows.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer \
        -width [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of V6 and V8, and V7 keeps the V6 pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM GRID
# The SRAM supply pins are M4 stripes across the macro, joined by M5 straps over it.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 \
    -width [dict get $sram_strap_m5 width] \
    -spacing [dict get $sram_strap_m5 spacing] \
    -pitch [dict get $sram_strap_m5 pitch] \
    -offset [dict get $sram_strap_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
file mkdir $build/pdn
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/pdn/${top}_pdn_$net.rpt
}

save_stage pdn
