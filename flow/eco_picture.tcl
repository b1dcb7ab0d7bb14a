source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [lsort -unique [lmap {label pattern master side} $macro_row {set master}]] {
    read_lef $platform/lef/$master.lef
}
read_def $flow_dir/final.def

# The cells that the ECO added, over the released layout drawn faintly.
proc draw_change {flow_dir} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name eco1_* -highlight 0
    select -type Inst -name *blank* -highlight 1
    select -type Inst -name *zero_* -highlight 1
    select -type Inst -name *image?2323?* -highlight 1
    gui::clear_selections
    save_image -resolution 0.2 $flow_dir/eco_change.png
}

gui::show [list draw_change $flow_dir] false
