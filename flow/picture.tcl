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
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} { read_lef $platform/lef/$macro.lef }
read_def $def_file

# PICTURE_CONGESTION draws OpenROAD's estimate of routing congestion (RUDY,
# from each net's bounding box and pin count) as a heat map over the cells,
# with the wiring hidden.
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) ne ""}]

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
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    }
    if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
        save_image -width $::env(PICTURE_WIDTH) $png_file
    } else {
        save_image -resolution 0.2 $png_file
    }
}

gui::show "draw_picture $png_file" false
puts "Wrote $png_file"
