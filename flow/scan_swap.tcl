set flow_input $::env(FLOW_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# The scan flop has extra pins, so the odb cannot swap the master in place. The
# flop is rebuilt under its own name on the same nets instead.
proc replace_master {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
}

# SWAP
set swapped {}
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        dict incr swapped $master
        replace_master $inst [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    } elseif {[string match DFFASRHQN* $master]} {
        # A reset synchronizer flop takes its clear straight from a reset port.
        set clear [[$inst findITerm RESETN] getNet]
        set port [expr {$clear eq "NULL" ? "" : [lmap bterm [$clear getBTerms] {$bterm getName}]}]
        if {[llength $port] == 1 && $port in $reset_ports} {
            dict lappend kept $port [$inst getName]
        } else {
            lappend refused "[$inst getName] ($master, asynchronous reset)"
        }
    } elseif {[regexp {^DFF[HL]Qx} $master]} {
        lappend refused "[$inst getName] ($master, no scan flop with Q)"
    }
}

dict for {master count} $swapped {
    puts [format "scan_swap: %6d %s" $count $master]
}
foreach port $reset_ports {
    set flops [expr {[dict exists $kept $port] ? [dict get $kept $port] : {}}]
    puts "scan_swap: [llength $flops] reset synchronizer flops on $port kept: [join $flops {, }]"
    if {[llength $flops] != 2} {
        lappend refused "$port clears [llength $flops] flops, not the two of its reset_sync"
    }
}
if {[llength $refused]} {
    error "scan_swap: [llength $refused] flops cannot be scanned:\n  [join $refused "\n  "]"
}

global_connect
write_db $flow_dir/2_scan_swap.odb
