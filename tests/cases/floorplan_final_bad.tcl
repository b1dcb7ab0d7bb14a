source [file join [file dirname [info script]] .. .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The second decoder lane's cells taken out, as if the routed design were far
# smaller than the core
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^u_dec1\\?\.} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "floorplan_final_bad: $removed cells of u_dec1 removed"

# The die made 10% wider
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.1 * [$die dx])}] [$die yMax]]

write_def $::env(BAD_DEF)

# The first routed segment of a signal net moved up to M8
set channel [open $::env(BAD_DEF)]
set text [read $channel]
close $channel
regexp -indices {\nNETS \d+ ;} $text section
set at [string first "+ ROUTED M2 " $text [lindex $section 0]]
set text [string replace $text $at [expr {$at + 11}] "+ ROUTED M8 "]
set channel [open $::env(BAD_DEF) w]
puts -nonewline $channel $text
close $channel
