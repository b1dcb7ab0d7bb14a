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

proc macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "floorplan_bad: no macro matches $pattern"
}

# LB1 turned so that its pins face LB0
set line_buffer [macro u_dec1?u_line_sram?u_macro]
set west [[$line_buffer getBBox] xMin]
$line_buffer setPlacementStatus PLACED
$line_buffer setOrient R0
lassign [$line_buffer getLocation] x y
$line_buffer setLocation [expr {$x + $west - [[$line_buffer getBBox] xMin]}] $y
$line_buffer setPlacementStatus FIRM

# Keep-out between CAL0 and CAL1 removed
set left [[macro u_cal?u_corner_sram0?u_macro] getBBox]
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] == [$left xMax]} {
        odb::dbBlockage_destroy $blockage
    }
}

# A stream pin moved to the pixel edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {strm_data[0]} -layer M4 -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu) - 5.0}]]

# Chain 3 cut in front of its third flop
set record [open $::env(CHECK_SCAN_CHAINS)]
set chain ""
foreach line [split [read $record] \n] {
    if {[string match "chain *" $line]} {
        set chain [lindex $line 1]
    } elseif {$chain eq "3" && [regexp {^2 [01] (.+)$} $line -> name]} {
        break
    }
}
close $record
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
        [$inst findITerm SI] disconnect
    }
}

write_def $::env(BAD_DEF)
