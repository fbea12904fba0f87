source [file join [file dirname [file normalize [info script]]] common.tcl]

# The global placement stage ends where CI stops: ports buffered, cells placed globally
# and the scan chains stitched by location. Repair and legalization follow in place.tcl.
open_stage pdn
# The flow SDC leaves scan_en free, so buffer_ports and repair_design buffer it too.
read_sdc constraints/jxl_rf_flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# The timing-driven passes keep their repairs. They take about ten minutes each at this
# size and leave little for setup repair afterwards.
file mkdir $build/global_place
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/scan_stitch.tcl
save_stage global_place

# REPORTS
set out $build/global_place
estimate_parasitics -placement
set slow [sta::find_scene slow]
set timing [open $out/${top}_global_place_timing.rpt w]
puts $timing "Worst slack at SS: [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts $timing "Total negative slack at SS: [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
close $timing
