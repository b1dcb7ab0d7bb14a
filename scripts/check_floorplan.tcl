source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set floorplan_report $::env(CHECK_FLOORPLAN_REPORT)
set scan_record $::env(CHECK_SCAN_CHAINS)
set failures {}
proc fail {message} { lappend ::failures $message }

# The outline is frozen at RTL freeze. Later netlist changes of a few percent of
# cell area move utilization by up to a point (a point is 3 to 4% of the planned
# cell area), so the planned figure may lie a point either side of the target.
# Rounding the core to whole rows moves it by under 0.1 point.
set utilization_tolerance 0.01
set aspect_tolerance 0.005       ;# the die edges round to the manufacturing grid

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [lsort -unique [lmap {label pattern master side} $macro_row {set master}]] {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# DIE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $die_aspect) > $aspect_tolerance * $die_aspect} {
    fail [format "die aspect %.4f, not %.1f" $aspect $die_aspect]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]

set report [open $floorplan_report]
foreach line [split [read $report] \n] {
    if {[regexp {^planned_cells ([0-9.]+)$} $line -> planned_cells]} break
}
close $report
if {![info exists planned_cells]} {
    error "check_floorplan: $floorplan_report holds no planned cell area"
}
set planned [expr {($planned_cells + $macro_area) / $core_area}]
puts [format "utilization placed %.2f%%, planned with the layout allowance %.2f%%" [expr {100 * $placed}] [expr {100 * $planned}]]
if {abs($planned - $target_utilization) > $utilization_tolerance} {
    fail [format "planned utilization %.2f%% is off the %.0f%% target by more than %.0f point" \
        [expr {100 * $planned}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
if {$placed > $target_utilization + $utilization_tolerance} {
    fail [format "placed utilization %.2f%% already exceeds the %.0f%% target" [expr {100 * $placed}] [expr {100 * $target_utilization}]]
}

# The routed layout, tree and hold buffers in, must fill the core to within a
# point of the target.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    puts [format "routed utilization %.2f%%" [expr {100 * $placed}]]
    if {abs($placed - $target_utilization) > $utilization_tolerance} {
        fail [format "the routed design fills %.2f%% of the core, off the %.0f%% target by more than %.0f point" \
            [expr {100 * $placed}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    }
}

# MACROS
set macro {}
foreach {label pattern master side} $macro_row {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$label: [llength $found] instances of $master match $pattern"
        continue
    }
    dict set macro $label [lindex $found 0]
}
if {[dict size $macro] != [llength $macro_row] / 4} {
    error "check_floorplan: the macros are incomplete, so the rest cannot be judged:\n  [join $failures "\n  "]"
}

proc box_of {label} { [dict get $::macro $label] getBBox }
proc pin_side {label} {
    set inst [dict get $::macro $label]
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    expr {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax] ? "west" : "east"}
}

# Data-flow order, west to east, with the stacked pair in the first slot.
set order [lmap label [dict keys $macro] {list $label [[box_of $label] xMin] [[box_of $label] yMin]}]
set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 -decreasing $order]] {lindex $entry 0}]
set expected [lmap {label pattern master side} $macro_row {set label}]
if {$order ne $expected} {
    fail "macro order west to east is $order, not $expected"
}
lassign $stacked_macros upper lower
if {[[box_of $upper] yMin] - [[box_of $lower] yMax] != round($stack_gap * $dbu) || [[box_of $upper] xMin] != [[box_of $lower] xMin]} {
    fail "$upper does not stand $stack_gap um above $lower"
}
foreach label $expected {
    set box [box_of $label]
    if {[$box yMin] < [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$label lies outside the core"
    }
    if {$label ne $upper && [$box yMin] != [$core yMin]} {
        fail "$label is not flush with the south core edge"
    }
}
if {[[box_of [lindex $expected 0]] xMin] != [$core xMin]} {
    fail "[lindex $expected 0] is not flush with the west core edge"
}

# Each pin edge faces a column, and macros that stand back to back are a gap
# apart with a placement blockage across it.
set slots [lsearch -all -inline -not -exact $expected $lower]
foreach {label pattern master side} $macro_row {
    set actual [pin_side $label]
    set orient [[dict get $macro $label] getOrient]
    if {$actual ne $side} {
        fail "$label has its pins on the $actual edge ($orient), the plan faces them $side"
    }
}
foreach left [lrange $slots 0 end-1] right [lrange $slots 1 end] {
    set left_box [box_of $left]
    set right_box [box_of $right]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set pins_face [expr {[pin_side $left] eq "east" || [pin_side $right] eq "west"}]
    if {$pins_face} {
        if {$gap < $min_column} {
            fail [format "the column between %s and %s is %.1f um, under %.1f um" $left $right $gap $min_column]
        }
        continue
    }
    if {abs($gap - $macro_gap) > 0.1} {
        fail [format "%s and %s stand back to back %.2f um apart, not %.1f um" $left $right $gap $macro_gap]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= [$left_box xMax] && [$keepout xMax] >= [$right_box xMin]
            && [$keepout yMin] <= [$left_box yMin] && [$keepout yMax] >= min([$left_box yMax], [$right_box yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no placement blockage between $left and $right"
    }
}

# PINS
proc edge_point {item} {
    lassign [split $item .] label edge
    if {$label eq "core"} {
        return [expr {$edge eq "west" ? [$::core xMin] : [$::core xMax]}]
    }
    set box [box_of $label]
    expr {$edge eq "west" ? [$box xMin] : [$box xMax]}
}
set row_top 0
foreach label $expected {
    set row_top [expr {max($row_top, [[box_of $label] yMax])}]
}
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set group_of {}
foreach {group side patterns stretch} $pin_groups {
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                dict set group_of [$bterm getName] [list $group $side $stretch]
            }
        }
    }
}
foreach name $clock_pin_order {
    dict set group_of $name [list clocks south clocks]
}
set clock_positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $group_of $name]} {
        fail "port $name belongs to no interface"
        continue
    }
    lassign [dict get $group_of $name] group side stretch
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    if {$x0 eq ""} {
        fail "port $name has no pin"
        continue
    }
    set actual [expr {$y0 <= [$die yMin] ? "south" : $y1 >= [$die yMax] ? "north" : $x0 <= [$die xMin] ? "west" : $x1 >= [$die xMax] ? "east" : "inside"}]
    if {$actual ne $side} {
        fail "port $name ($group) is on the $actual side, not $side"
        continue
    }
    if {[scan $layer M%d] > [scan [lindex $signal_layers 1] M%d]} {
        fail "port $name is on $layer, above the signal layers"
    }
    set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {$stretch eq "clocks"} {
        lappend clock_positions $along
        continue
    }
    set range [expr {$stretch eq "band" ? [list $row_top [$die yMax]] : [lmap item $stretch {edge_point $item}]}]
    if {$along < [lindex $range 0] || $along > [lindex $range 1]} {
        fail [format "port %s (%s) at %.2f um lies outside %.2f to %.2f um of the %s edge" $name $group \
            [um $along] [um [lindex $range 0]] [um [lindex $range 1]] $side]
    }
}
# Clocks and resets enter at the mouth of their column.
foreach {name from to width} $columns {
    if {$name eq $clock_pin_column} {
        set column [list [[box_of $from] xMax] [[box_of $to] xMin]]
    }
}
foreach position $clock_positions {
    if {$position < [lindex $column 0] || $position > [lindex $column 1]} {
        fail [format "a clock or reset pin at x %.2f um lies outside the %s column" [um $position] $clock_pin_column]
    }
}

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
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

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] [lindex [trace_back [$inst findITerm CLK]] 1]
        if {[trace_back [$inst findITerm SE]] ne {port scan_en}} {
            fail "SE of [$inst getName] is not driven from scan_en"
        }
    }
}
set chain_clock {}
foreach {clock count} $scan_chains {
    lappend chain_clock {*}[lrepeat $count $clock]
}
# Repair may put buffers or inverters into a chain, so the trace runs through them
# and counts the inversions.
proc scan_sinks {net inverted} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName] $inverted]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $sinks
}

set stitched {}
set lengths {}
set traced {}
foreach clock $chain_clock chain [lsearch -all $chain_clock *] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set inverted 0
    set order {}
    set last ""
    while 1 {
        set sinks [scan_sinks $net $inverted]
        set next [lsearch -all -inline -index 0 $sinks flop]
        set out [lsearch -exact -inline -index 1 $sinks "scan_out\[$chain\]"]
        if {$out ne "" && [llength $next] == 0} {
            set inverted [lindex $out 2]
            break
        }
        if {[llength $next] != 1} {
            fail "chain $chain breaks after [llength $order] flops: [llength $next] scan inputs behind net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind inst inverted
        set name [$inst getName]
        if {[dict exists $stitched $name]} {
            fail "chain $chain meets $name again, which chain [dict get $stitched $name] holds"
            break
        }
        dict set stitched $name $chain
        if {[dict get $scan_flops $name] ne $clock} {
            fail "chain $chain of $clock holds $name of [dict get $scan_flops $name]"
        }
        lappend order [list [llength $order] $inverted [string map {\\ {}} $name]]
        set last $inst
        set net [[$inst findITerm QN] getNet]
        set inverted [expr {!$inverted}]
        if {$net eq "NULL"} {
            fail "chain $chain ends at $name without reaching scan_out\[$chain\]"
            break
        }
    }
    dict lappend lengths $clock [llength $order]
    dict set traced $chain [list $clock [llength $order] $inverted $order]
    if {$last ne ""} {
        lassign [trace_back [$last findITerm D]] kind source
        if {$kind eq "cell" && [dict exists $scan_flops [$source getName]] && [dict get $scan_flops [$source getName]] ne $clock} {
            fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
        }
    }
}

# The record that the scan shift simulation reads must match the layout.
set record {}
set chain ""
if {[catch {open $scan_record} channel]} {
    fail "no scan chain record: $channel"
} else {
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || $line eq ""} continue
        if {[regexp {^chain (\d+) (\S+) (\d+) ([01])$} $line -> chain clock length inverted]} {
            dict set record $chain [list $clock $length $inverted {}]
        } elseif {$chain ne "" && [regexp {^(\d+) ([01]) (.+)$} $line -> position inverted name]} {
            set entry [dict get $record $chain]
            dict set record $chain [lreplace $entry 3 3 [linsert [lindex $entry 3] end [list $position $inverted $name]]]
        }
    }
    close $channel
}
dict for {chain entry} $traced {
    if {![dict exists $record $chain]} {
        fail "chain $chain is missing from $scan_record"
    } elseif {[dict get $record $chain] ne $entry} {
        lassign [dict get $record $chain] clock length inverted
        fail "chain $chain differs from $scan_record: $clock, $length flops, scan_out inverted $inverted in the record,\
            [lindex $entry 0], [lindex $entry 1] flops, inverted [lindex $entry 2] in the layout"
    }
}
# Chains of one clock differ by a flop at most, and the longest chain, which
# sets the shift time, stays near the mean of all chains.
set all_lengths {}
foreach {clock count} $scan_chains {
    set found [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    puts "chains in $clock: [llength $found], lengths [lsort -integer -unique $found]"
    lappend all_lengths {*}$found
    if {[llength $found] != $count} {
        fail "$clock has [llength $found] chains, not $count"
    } elseif {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
        fail "chains in $clock are unbalanced: [lsort -integer $found]"
    }
}
if {[llength $all_lengths]} {
    set longest [tcl::mathfunc::max {*}$all_lengths]
    set mean [expr {double([tcl::mathop::+ {*}$all_lengths]) / [llength $all_lengths]}]
    puts [format "longest chain %d flops, %.3f times the mean of %.1f" $longest [expr {$longest / $mean}] $mean]
    if {$longest > (1.0 + $scan_chain_spread) * $mean} {
        fail [format "the longest chain has %d flops, over %.0f%% above the mean of %.1f" \
            $longest [expr {100 * $scan_chain_spread}] $mean]
    }
}
set unstitched [expr {[dict size $scan_flops] - [dict size $stitched]}]
if {$unstitched} {
    fail "$unstitched of [dict size $scan_flops] scan flops are on no chain"
}

# LAYERS
set top_signal [lindex $signal_layers 1]
if {$top_signal ne "M7" || [scan [lindex $signal_layers 0] M%d] < 1 || [scan [lindex $clock_layers 1] M%d] > 7} {
    fail "routing layers are signals $signal_layers and clocks $clock_layers, not within M1 to M7 up to M7"
}
if {$supply_layers ne {M8 M9}} {
    fail "supply mesh layers are $supply_layers, not M8 and M9"
}
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        fail "supply net $name is missing"
        continue
    }
    set used {}
    set stray {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            dict incr used $layer
            set level [scan $layer M%d]
            if {$level < 3 || $level > 7} continue
            # Between the rails and the mesh, supply straps stand only over the SRAMs.
            # Shorter pieces are the landing pads of via stacks.
            if {max([$box getDX], [$box getDY]) < 2 * $dbu} continue
            set inside 0
            dict for {label inst} $macro {
                set keep [$inst getBBox]
                if {[$box xMin] >= [$keep xMin] - $dbu && [$box xMax] <= [$keep xMax] + $dbu
                    && [$box yMin] >= [$keep yMin] - $dbu && [$box yMax] <= [$keep yMax] + $dbu} {
                    set inside 1
                }
            }
            if {!$inside} {
                if {![dict exists $stray $layer]} {
                    dict set stray $layer [list 0 [um [$box xMin]] [um [$box yMin]]]
                }
                dict set stray $layer [lreplace [dict get $stray $layer] 0 0 [expr {[lindex [dict get $stray $layer] 0] + 1}]]
            }
        }
    }
    dict for {layer entry} $stray {
        lassign $entry count x y
        fail [format "%s has %d %s wires outside the SRAMs, the first at (%.2f, %.2f)" $name $count $layer $x $y]
    }
    foreach layer $supply_layers {
        if {![dict exists $used $layer]} {
            fail "supply net $name has no wires on $layer"
        }
    }
}
# Signal wiring is read from the DEF's NETS section, where each route segment
# names its layer.
set channel [open $def_file]
set in_nets 0
set net ""
set high {}
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS \d+ ;} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        regexp {^\s*- (\S+)} $line -> net
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
            if {[scan $layer M%d] > [scan $top_signal M%d] && ![dict exists $high $net]} {
                dict set high $net $layer
            }
        }
    }
}
close $channel
dict for {name layer} $high {
    fail "signal net $name uses $layer"
}

# VERDICT
if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] faults in $def_file"
    foreach message $failures {
        puts "  $message"
    }
    exit 1
}
puts "check_floorplan: PASS ($def_file)"
exit 0
