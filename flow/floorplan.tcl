set flow_input netlist
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# MACROS BY QUERY
set macro_label {}
foreach {label pattern master side} $macro_row {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $label ($master, $pattern) matches [llength $found] instances"
    }
    dict set macro_inst $label [lindex $found 0]
    dict set macro_side $label $side
    lappend macro_label $label
}

# CELL AREA
# Every flop that the scan swap will replace counts at its scan twin's area.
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

# CORE AND DIE
set planned_cells [expr {($cell_area + $scan_delta) * (1.0 + $growth_allowance)}]
set core_target [expr {($planned_cells + $macro_area) / $target_utilization}]

# Solve (aspect*h - 2m)(h - 2m) = core for the die height h, then round the
# core to whole rows and keep the die at the aspect ratio exactly.
set m $core_margin
set a $die_aspect
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($die_height - 2.0 * $m) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $m}]
set die_width [expr {$a * $die_height}]
set core_width [expr {$die_width - 2.0 * $m}]
set core_area [expr {$core_width * $core_height}]
set planned_utilization [expr {($planned_cells + $macro_area) / $core_area}]

set report [open $flow_dir/floorplan.rpt w]
foreach line [list \
    [format "synthesized cell area       %10.1f um2" $cell_area] \
    [format "scan flop growth            %10.1f um2" $scan_delta] \
    [format "layout allowance %3.0f%%       %10.1f um2" [expr {100 * $growth_allowance}] \
        [expr {$planned_cells - $cell_area - $scan_delta}]] \
    [format "planned cell area           %10.1f um2" $planned_cells] \
    [format "macro area                  %10.1f um2" $macro_area] \
    [format "core for %.0f%%               %10.1f um2" [expr {100 * $target_utilization}] $core_target] \
    [format "core %d rows               %7.3f x %7.3f um = %.1f um2" $rows $core_width $core_height $core_area] \
    [format "die                        %7.3f x %7.3f um" $die_width $die_height] \
    [format "planned utilization         %10.2f %%" [expr {100 * $planned_utilization}]]] {
    puts "floorplan: $line"
    puts $report $line
}
puts $report "cell_area $cell_area"
puts $report "scan_delta $scan_delta"
puts $report "planned_cells $planned_cells"
close $report

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# The SRAM pins lie on M4 at its 48 nm pitch, 60 nm above each macro's origin,
# and the macro row stands on the core edge, half a pitch off the platform's M4
# tracks. Those tracks are laid again through the pins, or the router finds no
# way into any of them. M4 carries no supply straps.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {fmod($m + 0.060, 0.048)}] -y_pitch 0.048

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACRO ROW
# Slots run west to east. Two macros without a column between them stand back to
# back, macro_gap apart. The columns and the east region share what is left in
# the proportions of the plan.
proc macro_width {label} { um [[[dict get $::macro_inst $label] getMaster] getWidth] }
proc macro_height {label} { um [[[dict get $::macro_inst $label] getMaster] getHeight] }
proc column_between {left right} {
    foreach {name from to width} $::columns {
        if {$from eq $left && $to eq $right} { return [list $name $width] }
    }
    return {}
}

set slots [lsearch -all -inline -not -exact $macro_label [lindex $stacked_macros 1]]
set fixed 0.0
set planned_free $east_region
foreach label $slots next [lrange $slots 1 end] {
    set fixed [expr {$fixed + [macro_width $label]}]
    if {$next eq ""} continue
    set column [column_between $label $next]
    if {$column eq ""} {
        set fixed [expr {$fixed + $macro_gap}]
    } else {
        set planned_free [expr {$planned_free + [lindex $column 1]}]
    }
}
set scale [expr {($core_width - $fixed) / $planned_free}]
puts [format "floorplan: columns and east region scaled by %.3f from the plan" $scale]

set x $m
set back_to_back {}
foreach label $slots next [lrange $slots 1 end] {
    set y $m
    set stack [expr {$label eq [lindex $stacked_macros 0] ? [lreverse $stacked_macros] : [list $label]}]
    foreach stacked $stack {
        set orient [expr {[dict get $macro_side $stacked] eq "east" ? "MY" : "R0"}]
        set inst [dict get $macro_inst $stacked]
        place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + [macro_height $stacked] + $stack_gap}]
    }
    set x [expr {$x + [macro_width $label]}]
    if {$next eq ""} continue
    set column [column_between $label $next]
    if {$column eq ""} {
        lappend back_to_back $label $next
        set x [expr {$x + $macro_gap}]
    } else {
        set width [expr {max($min_column, [lindex $column 1] * $scale)}]
        dict set column_span [lindex $column 0] [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
}
set east_width [expr {$m + $core_width - $x}]
if {$east_width < $min_column} {
    error [format "floorplan: east region is %.1f um, under %.1f um" $east_width $min_column]
}
dict for {name span} $column_span {
    puts [format "floorplan: column %-9s x %7.2f to %7.2f (%.1f um)" $name {*}$span [expr {[lindex $span 1] - [lindex $span 0]}]]
}
puts [format "floorplan: east region x %7.2f to %7.2f (%.1f um)" $x [expr {$m + $core_width}] $east_width]

# Back-to-back macros: the gap is too narrow for a tapped row, so it is closed.
foreach {left right} $back_to_back {
    set left_box [[dict get $macro_inst $left] getBBox]
    set right_box [[dict get $macro_inst $right] getBBox]
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] $top
    puts [format "floorplan: blockage between %s and %s, %.2f um wide" $left $right [um [expr {[$right_box xMin] - [$left_box xMax]}]]]
}

# TAPS AND ENDCAPS
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The macro row covers most of the south edge and the lower part of the west
# edge, so pins there stay clear of it.
set row_top 0
foreach label $macro_label {
    set row_top [expr {max($row_top, [[[dict get $macro_inst $label] getBBox] yMax])}]
}
set band_low [expr {[um $row_top] + $macro_halo + 1.0}]
set band_high [expr {$die_height - 2.0}]

proc edge_point {item} {
    lassign [split $item .] label edge
    if {$label eq "core"} {
        return [expr {$edge eq "west" ? $::m : $::m + $::core_width}]
    }
    set box [[dict get $::macro_inst $label] getBBox]
    um [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
}

set edge_name {west left north top east right south bottom}
foreach {group side patterns stretch} $pin_groups {
    if {$stretch eq "band"} {
        set range [list $band_low $band_high]
    } else {
        set range [lmap item $stretch {edge_point $item}]
    }
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $clock_pin_order} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    set region [format "%s:%.2f-%.2f" [dict get $edge_name $side] {*}$range]
    puts "floorplan: [llength $names] pins of $group on $region"
    set_io_pin_constraint -pin_names $names -region $region
}

# The clocks and resets enter at the mouth of the cal_fetch column.
set span [dict get $column_span $clock_pin_column]
set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
set count [llength $clock_pin_order]
foreach name $clock_pin_order {
    set offset [expr {([lsearch $clock_pin_order $name] - ($count - 1) / 2.0) * $clock_pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$middle + $offset}] 0] -force_to_die_boundary
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

write_db $flow_dir/1_floorplan.odb
