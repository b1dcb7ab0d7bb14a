set flow_input $::env(FLOW_DIR)/3_first_place.odb
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follows a pin back through buffers, inverters and clock gates to the port that
# drives it ({port NAME}) or to the first other cell on the way ({cell INST}).
proc trace_back {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK
set flops {}
set domain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
        error "scan_stitch: [$inst getName] is a falling-edge flop, which the chains do not take"
    }
    if {![string match SDFH* $master]} continue
    lassign [trace_back [$inst findITerm CLK]] kind clock
    if {$kind ne "port" || ![dict exists $scan_chains $clock]} {
        error "scan_stitch: the clock of [$inst getName] traces to '$clock', which owns no chain"
    }
    dict lappend flops $clock $inst
    dict set domain [$inst getName] $clock
}

# Chain ends to avoid: the first stage of a synchronizer, whose data comes from a
# flop of the other clock, and a flop that drives a port.
set avoid_at_end {}
dict for {clock members} $flops {
    foreach inst $members {
        lassign [trace_back [$inst findITerm D]] kind source
        if {$kind eq "cell"} {
            set other [$source getName]
            if {[dict exists $domain $other] && [dict get $domain $other] ne $clock} {
                dict set avoid_at_end [$inst getName] synchronizer
            }
        }
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            dict set avoid_at_end [$inst getName] port
        }
    }
}

# CHAIN ORDER
# Each clock's flops are cut into strips of equal count from west to east. A
# chain climbs the west half of its strip and comes down the east half, so
# both ends lie near the scan pins on the south edge. Within a band of rows
# the direction alternates.
set band [expr {round(2.0 * $dbu)}]
set chains {}
set first_chain 0
foreach {clock count} $scan_chains {
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {list $inst {*}[center $inst]}]]
    set total [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        set strip [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach side {up down} part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] {
            set keyed [lmap entry $part {
                lassign $entry inst x y
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                list $inst $row $along
            }]
            set direction [expr {$side eq "up" ? "-increasing" : "-decreasing"}]
            set keyed [lsort -integer -index 1 $direction [lsort -integer -index 2 $keyed]]
            lappend order {*}[lmap entry $keyed {lindex $entry 0}]
        }
        set last [expr {[llength $order] - 1}]
        set end $last
        while {$end >= 0 && [dict exists $avoid_at_end [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan_stitch: chain [expr {$first_chain + $index}] has no flop that may end it"
        }
        if {$end != $last} {
            set swap [lindex $order $end]
            lset order $end [lindex $order $last]
            lset order $last $swap
        }
        dict set chains [expr {$first_chain + $index}] [list $clock $order]
    }
    incr first_chain $count
}

# STITCH
dict for {chain entry} $chains {
    lassign $entry clock order
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $net
        }
        incr position
    }

    # The RTL ties scan_out low. The tie cell goes once the port is taken off it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set driver [driver_of $tied]
        if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
            if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
}

# SCAN ENABLE TREE
# scan_en reaches every SE pin through its own buffers, a level at a time, each
# buffer serving scan_enable_fanout neighbours along the chains. The leaf
# buffers and their nets are marked dont_touch, or timing-driven placement would
# take them apart. The levels above stay free for timing repair.
proc buffer_level {loads level} {
    global block scan_enable_fanout db
    set master [$db findMaster BUFx4_ASAP7_75t_L]
    set buffers {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
        set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
        # A buffer and its net never share a name, which netlist readers refuse.
        set name "scan_en_l${level}_[llength $buffers]"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        if {$level == 0} {
            lappend ::scan_enable_leaves $buffer $net
        }
        set xs {}
        set ys {}
        foreach load $group {
            $load connect $net
            lassign [center [$load getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
    }
    return $buffers
}

set scan_enable_leaves {}
set loads {}
dict for {chain entry} $chains {
    foreach inst [lindex $entry 1] {
        lappend loads [$inst findITerm SE]
    }
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set loads [buffer_level $loads $level]
    incr level
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach load $loads {
    $load connect $scan_enable
}
foreach object $scan_enable_leaves {
    $object setDoNotTouch 1
}
puts "scan_stitch: scan_en buffer tree of $level levels"
global_connect

# RECORD
source [file join [file dirname [info script]] scan_record.tcl]
write_chain_record $flow_dir/scan_chains.txt $chains scan_stitch
puts "scan_stitch: [dict size $avoid_at_end] flops kept off chain ends"

write_db $flow_dir/4_scan_stitch.odb
