source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/config_late.tcl

# The finish stage reads the database of the Vt stage, which follows the ECO stage.
open_stage eco_vt
set block [ord::get_db_block]
set out $build/final
file mkdir $out

# DATABASE, DEF AND NETLIST
# The routing keep-out above the core is no part of the block.
if {$route_top_keepout ne ""} {
    top_keepout_remove $route_top_keepout
}
global_connect
save_stage final
write_def $out/${top}_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/${top}_final.v

# GDS
# KLayout reads the DEF with the platform's layer map. Its LEF paths are made absolute,
# because relative ones count from the DEF's folder and a miss drops every routed via with
# only a warning.
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef [list $tech_lef {*}$cell_lefs $sram_lef] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set technology [regsub {<lef-files>.*</lef-files>} $technology $lef_entries]
set channel [open $out/${top}.lyt w]
puts -nonewline $channel $technology
close $channel

set ::env(GDS_ALLOW_EMPTY) $gds_black_boxes
exec klayout -zz \
    -rd design_name=$top \
    -rd in_def=$out/${top}_final.def \
    -rd in_files=[join $kit_gds " "] \
    -rd seal_file= \
    -rd out_file=$out/${top}.gds \
    -rd tech_file=$out/${top}.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out/${top}_stream.log 2>@1

# VIAS AND PICTURE
# Every via that the DEF routes must reach the GDS as a filled via cell. The picture shows
# M3 to M7 only, since the rails and the M8 and M9 straps would hide the rest.
set check {
import re, sys
import klayout.db as db
import klayout.lay as lay
gds, def_file, picture, width = sys.argv[1:5]
text = open(def_file).read()
routed = 0
for section in ("NETS", "SPECIALNETS"):
    body = text.split("\n%s " % section)[1].split("END %s" % section)[0]
    routed += len(re.findall(r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b)([A-Za-z_]\w*)", body))
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
streamed = 0
empty = set()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        streamed += instance.cell_inst.size()
        if instance.cell.is_empty():
            empty.add(instance.cell.name)
print("via instances in the GDS: %d, via references in the DEF: %d, empty via cells: %d" % (streamed, routed, len(empty)))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.clear_layers()
for number, color in ((30, 0xe03030), (40, 0x20a020), (50, 0xe0a000), (60, 0x9030e0), (70, 0x00b0b0)):
    layer = lay.LayerPropertiesNode()
    layer.source = "%d/0@1" % number
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
box = top.bbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
if empty or routed == 0 or streamed != routed:
    sys.exit("routed vias are missing from the GDS")
}
exec python3 -c $check $out/${top}.gds $out/${top}_final.def $out/${top}.png $picture_width > $out/${top}_gds_check.rpt 2>@1
