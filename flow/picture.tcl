# ==============================================================================
# picture.tcl : draws a placed or routed DEF to a PNG
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set platform  $::env(FLOW_HOME)/platforms/asap7

set build_dir $root_dir/build/cunene_fic
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
set def_file $build_dir/3_place_detail.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set png_file [file rootname $def_file].png
if {[info exists ::env(PICTURE_PNG)]} {
    set png_file $::env(PICTURE_PNG)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
# Every flavour's cells, since a layout may hold LVT, SLVT and RVT cells
foreach flavour {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file

# PICTURE_CONGESTION draws the congestion heat map of OpenROAD's own global
# route of the DEF, with the layers and adjustment of the route stage, over
# the cells, with the wiring hidden. The heat map takes its data only from a
# route run inside the GUI, so the route runs in draw_picture.
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) ne ""}]
if {$congestion} {
    # The layer parasitics need the units of a Liberty file
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M5-M6
    set_global_routing_layer_adjustment M2-M7 0.25
}

# The display controls exist only in the GUI, which gui::show starts and
# leaves again once the picture is drawn.
proc draw_picture {png_file} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V7" visible false
    gui::set_display_controls "Layers/V8" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Spare groups stand out over the placement, with the wiring hidden
    if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ne ""} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Layers/M1" visible true
        gui::set_display_controls "Nets/*" visible false
        select -type Inst -name spare_* -highlight 0
    }
    if {$::congestion} {
        global_route -allow_congestion -congestion_report_file [file rootname $png_file].congestion.rpt
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
        save_image -width $::env(PICTURE_WIDTH) $png_file
    } else {
        save_image -resolution 0.2 $png_file
    }
}

gui::show "draw_picture $png_file" false
puts "Wrote $png_file"
