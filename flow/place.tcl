source [file join [file dirname [file normalize [info script]]] common.tcl]

# Placement continues from the globally placed database (global_place.tcl): it repairs
# design rules and setup, then legalizes.
open_stage global_place
read_sdc constraints/jxl_rf_flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# REPAIR
# Setup is repaired at both corners here. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage place

# REPORTS
set out $build/place
estimate_parasitics -placement
set slow [sta::find_scene slow]
set timing [open $out/${top}_place_timing.rpt w]
puts $timing "Worst slack at SS: [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts $timing "Total negative slack at SS: [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $out/${top}_place_timing.rpt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $out/${top}_place_timing.rpt
tee -file $out/${top}_place_area.rpt -quiet {report_design_area}
tee -file $out/${top}_place_area.rpt -append -quiet {report_cell_usage}

# PICTURE
exec openroad -python -exit [file join $flow_dir .. scripts layout_picture.py] \
    $out/${top}_place.odb $out/${top}_place.png
