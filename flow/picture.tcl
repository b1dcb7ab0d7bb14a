source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [lsort -unique [lmap {label pattern master side} $macro_row {set master}]] {
    read_lef $platform/lef/$master.lef
}
read_def $flow_dir/$stage.def

# CONGESTION ESTIMATE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion -verbose

proc draw_views {stage flow_dir} {
    # LAYOUT
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.2 $flow_dir/$stage.png

    # SUPPLY
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution 0.2 $flow_dir/${stage}_supply.png

    # CONGESTION
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 0.2 $flow_dir/${stage}_congestion.png
}

gui::show [list draw_views $stage $flow_dir] false
