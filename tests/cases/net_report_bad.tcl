read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc instance {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
    }
    error "net_report_bad: no instance matches $pattern"
}

# TREES ON THE WEAKEST CELLS
# Every buffer and inverter under a register takes the weakest cell of its
# kind. The pins keep their names, so the routed extraction still fits.
set weakest [dict create buffer [$db findMaster HB1xp67_ASAP7_75t_R] inverter [$db findMaster INVxp33_ASAP7_75t_R]]

proc weaken_tree {pattern} {
    set open [list [[instance $pattern] findITerm QN]]
    set swapped 0
    while {[llength $open]} {
        set open [lassign $open driver]
        set net [$driver getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                $inst swapMaster [dict get $::weakest buffer]
            } elseif {[regexp {^INV} $master]} {
                $inst swapMaster [dict get $::weakest inverter]
            } else {
                continue
            }
            incr swapped
            lappend open [$inst findITerm Y]
        }
    }
    puts "net_report_bad: $swapped cells swapped under $pattern"
}

weaken_tree {u_stall?stall_q_reg\[1\]*}
weaken_tree {u_weights?fx\[1\]*}

write_db $::env(BAD_DB)
