set views_corner $::env(VIEWS_CORNER)
if {$views_corner ni {ss ff tt}} {
    error "views: unknown corner $views_corner"
}
set views_dir $::env(VIEWS_DIR)
set outputs $::env(VIEWS_OUTPUTS)
foreach output $outputs {
    if {$output ni {lef pins lib sdc}} {
        error "views: unknown output $output"
    }
}
if {"lib" in $outputs && "sdc" in $outputs} {
    error "views: the timing model and the SDC are written in separate sessions"
}
set views_mode $::env(SDC_MODE)
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $views_mode} {
    error "views: SIGNOFF_MODE $::env(SIGNOFF_MODE) would override SDC_MODE $views_mode"
}
if {"lib" in $outputs && $views_mode ni {func shift}} {
    error "views: no timing model is written in mode $views_mode"
}

# The timing model must not count the SDC's input drive into its arcs, so
# set_driving_cell does nothing while the constraints are read for it.
set hold_drive [expr {"lib" in $outputs}]
if {$hold_drive} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}

set flow_input $::env(VIEWS_DB)
set timing_corners [dict create $views_corner [string toupper $views_corner]]
source [file join [file dirname [info script]] open.tcl]

# EXTRACTED WIRES
read_spef -corner $views_corner $::env(VIEWS_SPEF)

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if {$hold_drive} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}

file mkdir $views_dir
set block [ord::get_db_block]

# ABSTRACT
if {"lef" in $outputs} {
    write_abstract_lef $views_dir/$top_module.lef
    puts "views: $views_dir/$top_module.lef"
}

# PIN ORDER
# One row per port bit, by side and then along the edge, west to east on the
# north and south sides and south to north on the east and west sides.
if {"pins" in $outputs} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set side_order {north south east west}
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            error "views: port $name has [llength $bpins] pins"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        if {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } else {
            error "views: pin of port $name is on no die edge"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set position [expr {$side in {north south} ? $x : $y}]
        lappend rows [list [lsearch $side_order $side] $position $name \
            [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] $x $y]
    }
    set rows [lsort -real -index 1 $rows]
    set rows [lsort -integer -index 0 $rows]

    set csv [open $views_dir/pin_order.csv w]
    puts $csv "name,direction,side,layer,x_um,y_um"
    foreach row $rows {
        lassign $row - - name direction side layer x y
        puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $x $y]
    }
    close $csv
    puts "views: $views_dir/pin_order.csv, [llength $rows] port bits"
}

# TIMING MODEL
# The func models keep the names they were released under, and the shift
# models carry the mode in theirs.
if {"lib" in $outputs} {
    set library_name ${top_module}_$views_corner
    if {$views_mode ne "func"} {
        set library_name ${top_module}_${views_mode}_$views_corner
    }
    set lib_file $views_dir/$library_name.lib
    write_timing_model -corner $views_corner -library_name $library_name $lib_file
    puts "views: $lib_file"
}

# CONSTRAINTS
if {"sdc" in $outputs} {
    set sdc_file $views_dir/${top_module}_$views_mode.sdc
    write_sdc $sdc_file
    puts "views: $sdc_file"
}
