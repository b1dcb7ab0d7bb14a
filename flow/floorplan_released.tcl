set flow_input netlist
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set released_def $::env(FLOOR_DEF)

proc um {value} { expr {$value / double($::dbu)} }

# RELEASED OUTLINE
# The die is the released layout's, and the core sits core_margin inside it,
# as the released floorplan made it, so the rows come out the same.
set def_file [open $released_def]
set def_text [read $def_file]
close $def_file
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $def_text -> def_units]} {
    error "floorplan_released: $released_def has no UNITS line"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text -> die_x die_y]} {
    error "floorplan_released: $released_def has no rectangular DIEAREA at the origin"
}
set die_width [expr {$die_x / double($def_units)}]
set die_height [expr {$die_y / double($def_units)}]
set m $core_margin
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# The SRAM pins lie on M4 at its 48 nm pitch, 60 nm above each macro's origin,
# so M4's tracks are laid through them, as in the released floorplan.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {fmod($m + 0.060, 0.048)}] -y_pitch 0.048

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# RELEASED MACROS AND PINS
# A copy of the released layout with only its macros and signal pins is read
# over the new netlist. Supply pins come again from the grid below.
set macro_masters [lsort -unique [lmap {label pattern master side} $macro_row {set master}]]
set kept [open $flow_dir/released_floorplan.def w]
set section ""
set keep_pin 0
set macros_kept 0
set pins_kept 0
foreach line [split $def_text "\n"] {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) } $line]} {
        puts $kept $line
        continue
    }
    if {[regexp {^(COMPONENTS|PINS) \d+ ;$} $line -> section]} {
        puts $kept "$section @$section@ ;"
        continue
    }
    if {[regexp {^END (COMPONENTS|PINS)$} $line]} {
        puts $kept $line
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^    - (\S+) (\S+) } $line -> name master]} {
        if {$master in $macro_masters} {
            puts $kept $line
            incr macros_kept
        }
    } elseif {$section eq "PINS"} {
        if {[regexp {^    - (\S+) } $line -> name]} {
            set keep_pin [expr {$name ni $supply_nets}]
            incr pins_kept $keep_pin
        }
        if {$keep_pin} {
            puts $kept $line
        }
    }
}
puts $kept "END DESIGN"
close $kept
set count_file [open $flow_dir/released_floorplan.def]
set kept_text [string map [list @COMPONENTS@ $macros_kept @PINS@ $pins_kept] [read $count_file]]
close $count_file
set count_file [open $flow_dir/released_floorplan.def w]
puts -nonewline $count_file $kept_text
close $count_file

set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] "^([join $supply_nets |])\$"]]
if {$macros_kept != [llength $macro_row] / 4 || $pins_kept != $signal_ports} {
    error "floorplan_released: $released_def gave $macros_kept macros and $pins_kept pins, for [expr {[llength $macro_row] / 4}] and $signal_ports"
}
read_def -floorplan_initialize $flow_dir/released_floorplan.def
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, $macros_kept macros and $pins_kept pins from $released_def"

# MACRO MOVES
# Moves that the grade's timing calls for, as label and shift in um along the
# row. Each needs the report that calls for it in the run records.
dict for {label shift} $macro_moves {
    set found {}
    foreach {row_label pattern master side} $macro_row {
        if {$row_label eq $label} {
            set found $pattern
        }
    }
    foreach inst [$block getInsts] {
        if {[string match $found [$inst getName]]} {
            lassign [$inst getLocation] x y
            set x [expr {$x + round($shift / $site_width) * round($site_width * $dbu)}]
            $inst setLocation $x $y
            puts [format "floorplan: %s moved by %.3f um to x %.3f" $label $shift [um $x]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Back-to-back macros: the gap is too narrow for a tapped row, so it is closed.
proc macro_box {label} {
    foreach {row_label pattern master side} $::macro_row {
        if {$row_label ne $label} continue
        foreach inst [$::block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                return [$inst getBBox]
            }
        }
    }
    error "floorplan_released: no macro $label"
}
set slots [lsearch -all -inline -not -exact [lmap {label pattern master side} $macro_row {set label}] [lindex $stacked_macros 1]]
foreach left $slots right [lrange $slots 1 end] {
    if {$right eq ""} continue
    set left_box [macro_box $left]
    set right_box [macro_box $right]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    if {$gap >= $min_column} continue
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] $top
    puts [format "floorplan: blockage between %s and %s, %.2f um wide" $left $right $gap]
}

# PLANNED AREA
# The same figures as the released floorplan, against the released core.
set cell_area 0.0
set scan_delta 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set delta [expr {[um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        set scan_delta [expr {$scan_delta + $delta}]
    }
}
set planned_cells [expr {($cell_area + $scan_delta) * (1.0 + $growth_allowance)}]
set core_area [expr {$core_width * $core_height}]
set report [open $flow_dir/floorplan.rpt w]
foreach line [list \
    [format "synthesized cell area       %10.1f um2" $cell_area] \
    [format "scan flop growth            %10.1f um2" $scan_delta] \
    [format "layout allowance %3.0f%%       %10.1f um2" [expr {100 * $growth_allowance}] \
        [expr {$planned_cells - $cell_area - $scan_delta}]] \
    [format "planned cell area           %10.1f um2" $planned_cells] \
    [format "macro area                  %10.1f um2" $macro_area] \
    [format "released core               %7.3f x %7.3f um = %.1f um2" $core_width $core_height $core_area] \
    [format "die                        %7.3f x %7.3f um" $die_width $die_height] \
    [format "planned utilization         %10.2f %%" [expr {100 * ($planned_cells + $macro_area) / $core_area}]]] {
    puts "floorplan: $line"
    puts $report $line
}
puts $report "cell_area $cell_area"
puts $report "scan_delta $scan_delta"
puts $report "planned_cells $planned_cells"
close $report

# TAPS AND ENDCAPS
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

write_db $flow_dir/1_floorplan.odb
