set flow_input $::env(ECO_START)
set timing_corners {ss SS ff FF}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan_record.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set failures {}
set prefix eco1_

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

define_process_corner -ext_model_index 0 X
proc load_parasitics {name} {
    global platform flow_dir timing_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $flow_dir/$name.spef
    }
}

# START STATE
# Every cell and net of the released database, to count what the change adds,
# removes, resizes and moves, and to hold the rest as it is.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [$net isDoNotTouch]
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held_cells [$inst getName] 1
    }
}
source $::env(ECO_EDIT)

# Fill comes out so that the new cells find free sites, and goes back at the end.
remove_fillers
global_route -start_incremental

# NETS OF THE EDIT LIST
set created_nets {}
set touched {}
set net_count 0

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc new_net {name} {
    global block created_nets
    if {![dict exists $created_nets $name]} {
        dict set created_nets $name [odb::dbNet_create $block $name]
    }
    dict get $created_nets $name
}

# An input port is read behind its port buffer, where it has one.
proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Some released nets (scan enable, clock roots) are held against repair, and
# open for the one new pin.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# The database keeps the brackets of register names escaped, as the netlist
# reader wrote them, and a new register is named the same way.
proc database_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc find_cell {name} {
    global block
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc reference_net {reference} {
    global block prefix net_count
    lassign $reference kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        port {
            return [port_net $name]
        }
        pin {
            set inst [find_cell $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "${prefix}net_out_[incr net_count]"]
                connect_pin $iterm $net
            }
            touch $net
            return $net
        }
    }
    error "eco: reference $reference not understood"
}

# NEW REGISTERS
# Each takes the scan twin of its flop, as the scan swap gave the others.
set new_flops {}
foreach entry $eco_new_flops {
    lassign $entry name master clock pins
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        error "eco: new register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [database_name $name]]
    dict set new_flops $name [list $inst $clock $pins]
}

# NEW GATES
set new_gates {}
foreach entry $eco_new_cells {
    lassign $entry name master pins
    dict set new_gates $name [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach entry $eco_new_cells {
    lassign $entry name master pins
    set inst [dict get $new_gates $name]
    foreach {pin reference} $pins {
        connect_pin [$inst findITerm $pin] [reference_net $reference]
    }
}
dict for {name entry} $new_flops {
    lassign $entry inst clock pins
    foreach {pin reference} $pins {
        connect_pin [$inst findITerm $pin] [reference_net $reference]
    }
}

# CHANGED INPUTS
# The net a changed input leaves is swept below if nothing else reads it.
set left_nets {}
foreach entry $eco_rewires {
    lassign $entry target reference
    lassign $target kind name pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        set buffer [[lindex $drivers 0] getInst]
        if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "eco: output port $name is not driven by a port buffer"
        }
        set iterm [$buffer findITerm A]
    } else {
        set inst [find_cell $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name in the database"
        }
        set iterm [$inst findITerm $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend left_nets [$old getName]
    }
    if {[lindex $reference 0] ne "open"} {
        connect_pin $iterm [reference_net $reference]
    }
}

# TARGET PLACES
# Each new cell aims at the mean of the cells it connects to, found by a few
# rounds over the new cells.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_leaves {net} {
    set leaves {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
                lappend open [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xMin] [$box yMin]
}

# A new register stays within 30 um of a leaf buffer of its own clock, since
# the clock pin of one placed 99 um out by its data read 62.5 ps of clock slew
# at the typical corner (r18).
proc clock_root {clock} {
    global block
    set gate [find_cell $clock]
    if {$gate ne "NULL"} {
        return [[$gate findITerm GCLK] getNet]
    }
    return [[$block findBTerm $clock] getNet]
}

set leaf_reach 30000
set leaf_drivers {}
dict for {name entry} $new_flops {
    lassign $entry inst clock
    set centers [lmap leaf [clock_leaves [clock_root $clock]] {driver_center $leaf}]
    if {![llength $centers]} {
        error "eco: no clock leaf under $clock for $name"
    }
    dict set leaf_drivers [$inst getName] $centers
}

proc near_leaf {name x y} {
    global leaf_drivers leaf_reach
    set best_distance 1e30
    foreach center [dict get $leaf_drivers $name] {
        lassign $center leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $center
        }
    }
    if {$best_distance <= $leaf_reach} {
        return [list $x $y]
    }
    lassign $best leaf_x leaf_y
    set scale [expr {double($leaf_reach) / $best_distance}]
    list [expr {$leaf_x + ($x - $leaf_x) * $scale}] [expr {$leaf_y + ($y - $leaf_y) * $scale}]
}

set new_insts [concat [dict values $new_gates] [lmap entry [dict values $new_flops] {lindex $entry 0}]]
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
set guess [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}
foreach inst $new_insts {
    dict set position [$inst getName] $guess
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $new_names [$peer getName]]} {
                    lassign [dict get $position [$peer getName]] x y
                } else {
                    lassign [center $peer] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        if {[dict exists $leaf_drivers [$inst getName]]} {
            dict set position [$inst getName] [near_leaf [$inst getName] {*}[dict get $position [$inst getName]]]
        }
    }
}

# TAPS ON BUFFERED SIGNALS
# The edit list joins a new gate to a register's or gate's own output net,
# which in the released layout is often the root of a buffer tree (the core
# reset, the stall, the write-back queue's enables). Each new input moves to
# the nearest net behind those buffers that carries the same value, so the
# root keeps its load and its slew. Only the released buffers count, so a new
# gate never taps its own output. This comes before the dead logic goes, so
# that the buffers of the gates that the new ones replace are used again.
proc same_signal {root} {
    global start_cells
    set found [list [list $root 0]]
    set open $found
    while {[llength $open]} {
        lassign [lindex $open 0] net polarity
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $start_cells [[$iterm getInst] getName]]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV)x} $master]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set entry [list $output [expr {$polarity ^ [string match INV* $master]}]]
            lappend found $entry
            lappend open $entry
        }
    }
    lmap entry $found {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    return {}
}

set retapped 0
set signal_nets {}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} continue
        if {![dict exists $start_nets [$net getName]]} continue
        if {![dict exists $signal_nets [$net getName]]} {
            dict set signal_nets [$net getName] [same_signal $net]
        }
        set best $net
        set best_distance 1e30
        foreach candidate [dict get $signal_nets [$net getName]] {
            set origin [net_driver_center $candidate]
            if {$origin eq ""} continue
            lassign $origin driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            connect_pin $iterm $best
            touch $best
            incr retapped
        }
    }
}
puts "eco: $retapped new inputs moved behind the buffers of their signal"

# A released net that still takes four or more new inputs gives them a buffer
# of their own, placed among them, so that its released loads keep their
# timing and repair can size the new buffer. Where a new input lies more than
# 50 um from a weak driver (drive below x2), or 100 um from any driver, the
# buffer stands beside the driver instead and drives the new wire, because the
# released driver is held against repair (r19: a held INVx1 gave 323 ps of
# slew at SS to a new gate far out).
set shared_buffers 0
set driver_buffers 0
set new_loads {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} continue
        if {![dict exists $start_nets [$net getName]]} continue
        dict lappend new_loads [$net getName] $iterm
    }
}
dict for {name iterms} $new_loads {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [dict get $position [[$iterm getInst] getName]] x y
        lappend xs $x
        lappend ys $y
    }
    set reach 0
    set reach_limit 100000
    set origin [net_driver_center $net]
    if {$origin ne ""} {
        lassign $origin driver_x driver_y
        foreach x $xs y $ys {
            set reach [expr {max($reach, abs($driver_x - $x) + abs($driver_y - $y))}]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {xp\d+_|x1_} [[[$iterm getInst] getMaster] getName]]} {
                set reach_limit 50000
            }
        }
    }
    if {$reach > $reach_limit} {
        set place $origin
        incr driver_buffers
    } elseif {[llength $iterms] >= 4} {
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        incr shared_buffers
    } else {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${prefix}load_buffer_[incr net_count]"]
    set output [new_net "${prefix}load_net_$net_count"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    connect_pin [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $output
    dict set position [$buffer getName] $place
    lappend new_insts $buffer
    dict set new_names [$buffer getName] 1
    touch $net
}
puts "eco: $shared_buffers released nets give their new inputs a buffer among them, $driver_buffers a buffer beside their driver"

# DEAD LOGIC
# A gate whose outputs no longer drive anything goes, and so on back up its
# inputs. Registers, macros and the tree are left alone.
set removed_cells {}
while {[llength $left_nets]} {
    set net [$block findNet [lindex $left_nets 0]]
    set left_nets [lrange $left_nets 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {$loads} continue
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master] || [string match clk* [$net getName]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
                foreach load [$other getITerms] {
                    if {[$load isInputSignal]} { set busy 1 }
                }
                if {[llength [$other getBTerms]]} { set busy 1 }
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && ![$other isSpecial] && [$iterm isInputSignal]} {
                lappend left_nets [$other getName]
                touch $other
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [dict size $new_flops] registers and [dict size $new_gates] gates added, [llength $removed_cells] cells removed as dead"

# PLACEMENT
# The legalizer moves only the new cells, from their targets.
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc hold_start_cells {status} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        if {$status eq "LOCKED"} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }
}

hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

set displacement {}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend displacement [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
}
puts [format "eco: new cells placed, largest move from their targets %.1f um" [tcl::mathfunc::max 0 {*}$displacement]]

# CLOCKS OF THE NEW REGISTERS
# Each new register joins the leaf net, under its own clock gate or port, whose
# driver is nearest.
dict for {name entry} $new_flops {
    lassign $entry inst clock
    set root [clock_root $clock]
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaves $root] {
        lassign [driver_center $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf under $clock for $name"
    }
    connect_pin [$inst findITerm CLK] $best
    touch $best
    puts [format "eco: %s on %s, %.1f um from its driver" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# SCAN
# The chains are traced from scan_in as the tree stage left them. Each new
# register goes in front of the nearest register on its own leaf net whose
# chain has room, and takes its scan enable.
proc scan_load {net} {
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend open [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc trace_chains {} {
    global block scan_chain_clock
    set chains {}
    set chain_of {}
    for {set chain 0} {$chain < [llength $scan_chain_clock]} {incr chain} {
        set order {}
        set inst [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$inst ne ""} {
            lappend order $inst
            dict set chain_of [$inst getName] $chain
            set inst [scan_load [[$inst findITerm QN] getNet]]
        }
        dict set chains $chain [list [lindex $scan_chain_clock $chain] $order]
    }
    list $chains $chain_of
}

set scan_chain_clock {}
foreach {clock count} $scan_chains {
    lappend scan_chain_clock {*}[lrepeat $count $clock]
}
lassign [trace_chains] chains chain_of
set lengths {}
dict for {chain entry} $chains {
    dict set lengths $chain [llength [lindex $entry 1]]
}
set flop_count [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [dict size $new_flops]}]

# Chains of one clock stay within a flop of each other, as the chain targets
# require, so each chain takes a quota of the new registers of its clock.
proc flop_clock {inst} {
    global chains chain_of
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set peer [$iterm getInst]
        if {[dict exists $chain_of [$peer getName]]} {
            return [lindex [dict get $chains [dict get $chain_of [$peer getName]]] 0]
        }
    }
    error "eco: no scanned register shares the clock leaf of [$inst getName]"
}

set new_by_clock {}
dict for {name entry} $new_flops {
    dict incr new_by_clock [flop_clock [lindex $entry 0]]
}
set quota {}
foreach {clock count} $scan_chains {
    set members {}
    dict for {chain entry} $chains {
        if {[lindex $entry 0] eq $clock} {
            lappend members [list $chain [dict get $lengths $chain]]
        }
    }
    set added [expr {[dict exists $new_by_clock $clock] ? [dict get $new_by_clock $clock] : 0}]
    set total [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] + $added}]
    set base [expr {$total / [llength $members]}]
    set extra [expr {$total % [llength $members]}]
    foreach member [lsort -integer -decreasing -index 1 $members] {
        lassign $member chain length
        set target [expr {$base + ($extra > 0 ? 1 : 0)}]
        incr extra -1
        if {$target < $length} {
            error "eco: chain $chain already holds $length flops, over its share of $target"
        }
        dict set quota $chain [expr {$target - $length}]
    }
}

# The pairs of a new register and a scanned register of its clock are taken
# nearest first, each new register once, while the scanned one's chain has
# room. A pair on the same clock leaf counts as 20 um nearer.
set pairs {}
dict for {name entry} $new_flops {
    set inst [lindex $entry 0]
    set clock [flop_clock $inst]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [center $inst] x y
    dict for {chain chain_entry} $chains {
        lassign $chain_entry chain_clock order
        if {$chain_clock ne $clock} continue
        foreach peer $order {
            lassign [center $peer] peer_x peer_y
            set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
            if {[[$peer findITerm CLK] getNet] eq $leaf} {
                set distance [expr {max(0, $distance - 20000)}]
            }
            lappend pairs [list $distance $name $peer]
        }
    }
}
set released_enables {}
dict for {peer_name peer_chain} $chain_of {
    set peer [$block findInst $peer_name]
    lappend released_enables {*}[center $peer] [[$peer findITerm SE] getNet]
}
set placed_flops {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name next
    if {[dict exists $placed_flops $name]} continue
    set chain [dict get $chain_of [$next getName]]
    if {[dict get $quota $chain] == 0} continue
    dict set placed_flops $name 1
    set inst [lindex [dict get $new_flops $name] 0]

    # The new register takes the link into the scanned one, and gives that
    # register its own output. A long link gets a buffer beside its driver,
    # so that a functional output does not drive the new wire. That holds on
    # both sides of the new register, since its own output is functional too
    # and its QN alone gave 322 ps of slew over 133 um at SS.
    set si [$next findITerm SI]
    set link [$si getNet]
    $si disconnect
    set link_driver ""
    foreach iterm [$link getITerms] {
        if {[$iterm isOutputSignal]} { set link_driver [$iterm getInst] }
    }
    set scan_input $link
    if {$link_driver ne ""} {
        lassign [center $link_driver] driver_x driver_y
        lassign [center $inst] x y
        if {abs($driver_x - $x) + abs($driver_y - $y) > 10000} {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${prefix}scan_buffer_[incr net_count]"]
            connect_pin [$buffer findITerm A] $link
            set scan_input [new_net "${prefix}scan_net_$net_count"]
            [$buffer findITerm Y] connect $scan_input
            $buffer setLocation $driver_x $driver_y
            $buffer setPlacementStatus PLACED
            lappend new_insts $buffer
            dict set new_names [$buffer getName] 1
        }
    }
    connect_pin [$inst findITerm SI] $scan_input
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [new_net "${prefix}net_out_[incr net_count]"]
        [$inst findITerm QN] connect $output
    }
    set scan_output $output
    lassign [center $inst] x y
    lassign [center $next] next_x next_y
    if {abs($next_x - $x) + abs($next_y - $y) > 10000} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${prefix}scan_buffer_[incr net_count]"]
        connect_pin [$buffer findITerm A] $output
        set scan_output [new_net "${prefix}scan_net_$net_count"]
        [$buffer findITerm Y] connect $scan_output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
    }
    connect_pin $si $scan_output
    # Scan enable comes from the nearest released register, since the next
    # one in the chain can stand 200 um away on a leaf that is held against
    # repair (r18: 324 ps of slew at SS on such leaves).
    set enable_net [[$next findITerm SE] getNet]
    set enable_distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
    foreach {peer_x peer_y peer_enable} $released_enables {
        set peer_distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$peer_distance < $enable_distance} {
            set enable_distance $peer_distance
            set enable_net $peer_enable
        }
    }
    connect_pin [$inst findITerm SE] $enable_net
    foreach net [list $link $scan_input $output $scan_output $enable_net] {
        touch $net
    }
    dict incr quota $chain -1
    dict incr lengths $chain
    dict set chain_of $name $chain
    puts [format "eco: %s joins chain %d ahead of %s, %.1f um away" $name $chain [$next getName] [expr {$distance / 1000.0}]]
}
if {[dict size $placed_flops] != [dict size $new_flops]} {
    error "eco: [expr {[dict size $new_flops] - [dict size $placed_flops]}] new registers found no chain with room"
}
lassign [trace_chains] chains chain_of
set traced 0
dict for {chain entry} $chains {
    incr traced [llength [lindex $entry 1]]
}
if {$traced != $flop_count} {
    lappend failures "the chains hold $traced registers, not $flop_count"
}
write_chain_record $flow_dir/scan_chains.txt $chains eco

# The link buffers are legalized like the other new cells.
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

# ROUTE THE CHANGED NETS
# Every net on a new cell, and every net whose pins changed, loses its wires.
set rerouted_names {}
proc reroute_touched {} {
    global block touched new_names rerouted_names
    foreach name [dict keys $new_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    set count 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted_names $name 1
        incr count
    }
    return $count
}

set rerouted [reroute_touched]
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $flow_dir/functional_eco_violations.rpt -verbose 1

# REPAIR
# Only the new logic may change: the released cells are held, so repair sizes
# the new cells alone, and buffers a released net only where new loads hang
# on it. The setup margin is
# wider than the released ECO stage's 2 ps, because the copied logic (the
# gearbox counts of the zero-word tracker) first lands on unsized gates and
# its paths are new to sign-off.
load_parasitics functional_eco_routed
puts "eco: routed with the new logic"
report_worst_slack -max
report_worst_slack -min
# The extraction above drops the router's patches from the nets it has just
# routed, so those nets are routed again below, repaired or not. The hold
# margin is that of the released global-route stage, since sign-off found a
# new scan link 0.7 ps short with 2 ps.
set setup_margin 10
set hold_margin 4
set first_round $touched
if {1} {
    set repair [expr {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin}]
    remove_fillers
    hold_start_cells LOCKED
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    # Long new scan links are split at 100 um, with a fifth of the slew limit
    # in hand: their slew is set by the wire's RC rather than the driver, and
    # sign-off's extraction read 356 ps at SS on a 213 um link that the
    # stage's own extraction had passed.
    repair_design -max_wire_length 100 -slew_margin 20
    if {$repair} {
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    set touched {}
    dict for {name net} $first_round {
        if {[$block findNet $name] ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        dict set new_names $name 1
    }
    incr rerouted [reroute_touched]
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/functional_eco_violations.rpt -verbose 1
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [dict exists $held_cells [$inst getName]]
    }
    foreach net [$block getNets] {
        set name [$net getName]
        $net setDoNotTouch [expr {[dict exists $start_nets $name] && [dict get $start_nets $name]}]
    }
    hold_start_cells PLACED
}

# FILL AND SUPPLY
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net is not connected: $message"
    }
}

# CHANGES AGAINST THE RELEASED DATABASE
# Fill is counted apart, since it is taken out and put back around the new cells.
set added 0
set removed 0
set resized 0
set moved 0
set fill_changed 0
set end_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set fill [string match FILLER* [[$inst getMaster] getName]]
    dict set end_cells $name 1
    if {![dict exists $start_cells $name]} {
        if {$fill} { incr fill_changed } else { incr added }
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {$fill || [string match FILLER* $master]} continue
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name] && ![string match FILLER* [lindex $entry 1]]} {
        incr removed
    }
}
set report [open $flow_dir/functional_eco_changes.rpt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [dict size $rerouted_names]"
puts $report "fill_replaced $fill_changed"
foreach name $removed_cells {
    puts $report "removed $name"
}
close $report
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $rerouted_names] nets routed again"

# OUTPUTS
write_db $flow_dir/functional_eco.odb
write_def $flow_dir/final.def
set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v

# FINAL TIMING
load_parasitics final
report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $flow_dir/functional_eco_timing.rpt
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 20 -digits 1 >> $flow_dir/functional_eco_timing.rpt
puts "eco: final"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

if {[llength $failures]} {
    error "eco: [llength $failures] checks failed:\n  [join $failures "\n  "]"
}
