set report_corner $::env(REPORT_CORNER)
if {$report_corner ni {ss ff}} {
    error "net_report: unknown corner $report_corner"
}
set flow_input $::env(REPORT_DB)
set timing_corners [dict create $report_corner [string toupper $report_corner]]
source [file join [file dirname [info script]] open.tcl]

# EXTRACTED WIRES
read_spef -corner $report_corner $::env(REPORT_SPEF)

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# NET GROUPS
# Name, register pattern, units that every register of the group must reach,
# and the number of registers in the RTL. Patterns use ? for the hierarchy
# separator. The overdrive table is 3 colours of 9 x 9 entries of 8 bits, held
# in the top bits of the active configuration. A level whose registers are
# cloned or copied per lane sets its own groups in its settings.
if {![info exists net_groups]} {
    set net_groups {
        stall    u_stall?stall_q_reg*   {}                    8
        weights  u_weights?*            {u_demura0 u_demura1} 6
        od_table u_config?active_image* {u_od0 u_od1}         1944
    }
}

set check [dict get {ss setup ff hold} $report_corner]
set slack_property [dict get {ss slack_max ff slack_min} $report_corner]
set failures {}

proc fail {message} {
    lappend ::failures "net_report: FAIL $message"
}

proc output_pins {cell} {
    get_pins -quiet -of_objects $cell -filter "direction == output"
}

# Nets, end loads and depth of the buffer tree under a register output.
# Buffers and inverters are walked through, every other cell and each output
# port is a load.
proc buffer_tree {source} {
    set nets {}
    set loads 0
    set depth 0
    set open [list $source 0]
    while {[llength $open]} {
        set open [lassign $open driver level]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        lappend nets $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach out [output_pins $cell] {
                    lappend open $out [expr {$level + 1}]
                }
            } else {
                incr loads
                set depth [expr {max($depth, $level)}]
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    list $nets $loads $depth
}

# {pin limit slew} of every pin of a net, as the timer checks them
proc net_slews {net} {
    with_output_to_variable text [list report_check_types -max_slew -net $net -verbose -max_count 1000000 -digits 3]
    set found {}
    foreach {match pin limit slew} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $text] {
        lappend found [list $pin $limit $slew]
    }
    return $found
}

proc readable {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# EXTRACTION COVERAGE
# Drivers that the parasitics leave out, wholly or in part
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
    dict set unannotated [string trim $name] 1
}

# REGISTERS BY GROUP
set rows {}
foreach {group pattern reach expected} $net_groups {
    set matched [get_cells -quiet $pattern -filter "is_sequential == 1"]
    if {![llength $matched]} {
        fail "$group: pattern $pattern matches no register"
        continue
    }

    # Only registers whose fan-out ends in every unit named count
    set registers {}
    foreach cell $matched {
        set units {}
        foreach end [get_fanout -from [output_pins $cell] -endpoints_only -flat] {
            dict set units [lindex [split [get_full_name $end] ./] 0] 1
        }
        set reaches 1
        foreach unit $reach {
            if {![dict exists $units $unit]} { set reaches 0 }
        }
        if {$reaches} {
            lappend registers [list [get_full_name $cell] $cell]
        }
    }
    if {[llength $registers] != $expected} {
        set where [expr {[llength $reach] ? " reaching [join $reach { and }]" : ""}]
        fail "$group: [llength $registers] registers of $pattern$where, the RTL has $expected"
    }

    foreach register [lsort -dictionary -index 0 $registers] {
        lassign $register name cell
        set slack ""
        set slack_net ""
        set nets {}
        set loads 0
        set depth 0
        foreach out [output_pins $cell] {
            set net [get_nets -quiet -of_objects $out]
            if {$net eq ""} continue
            set value [get_property $out $slack_property]
            if {![readable $value]} {
                fail "$group $name net [get_full_name $net]: $check slack cannot be read ($value)"
            } elseif {$slack eq "" || $value < $slack} {
                set slack $value
                set slack_net [get_full_name $net]
            }
            lassign [buffer_tree $out] tree_nets tree_loads tree_depth
            lappend nets {*}$tree_nets
            incr loads $tree_loads
            set depth [expr {max($depth, $tree_depth)}]
        }
        if {![llength $nets]} {
            fail "$group $name: output drives no net"
            continue
        }
        if {$slack ne "" && $slack < 0} {
            fail [format "%s %s net %s: %s slack %.1f ps at %s" $group $name $slack_net $check $slack $report_corner]
        }

        # Worst transition of the tree and the limit at that pin
        set worst {"" "" ""}
        foreach net $nets {
            set net_name [get_full_name $net]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[dict exists $unannotated [get_full_name $driver]]} {
                    fail "$group $name net $net_name: no extracted parasitics"
                }
            }
            set slews [net_slews $net]
            if {![llength $slews]} {
                fail "$group $name net $net_name: transition cannot be read"
            }
            set over {}
            foreach entry $slews {
                lassign $entry pin limit slew
                if {$slew > $limit} {
                    lappend over [list [expr {$slew - $limit}] $pin $limit $slew]
                }
                if {[lindex $worst 2] eq "" || $slew > [lindex $worst 2]} {
                    set worst [list $pin $limit $slew]
                }
            }
            if {[llength $over]} {
                lassign [lindex [lsort -real -decreasing -index 0 $over] 0] - pin limit slew
                fail [format "%s %s net %s: transition %.1f ps over the limit %.1f ps at %s, %d pins over" \
                    $group $name $net_name $slew $limit $pin [llength $over]]
            }
        }
        lassign $worst pin limit slew
        lappend rows [list $group $name $slack $slew $limit $depth $loads [llength $nets] $pin]
    }
}

# Worst of each group
set summary {}
foreach row $rows {
    lassign $row group name slack slew limit depth loads nets pin
    if {![dict exists $summary $group]} {
        dict set summary $group [list 0 $slack $name $slew $limit $pin 0 0]
    }
    lassign [dict get $summary $group] count worst_slack slack_at worst_slew worst_limit slew_at worst_depth worst_loads
    if {$slack ne "" && ($worst_slack eq "" || $slack < $worst_slack)} {
        set worst_slack $slack
        set slack_at $name
    }
    if {$slew ne "" && ($worst_slew eq "" || $slew > $worst_slew)} {
        set worst_slew $slew
        set worst_limit $limit
        set slew_at $pin
    }
    dict set summary $group [list [incr count] $worst_slack $slack_at $worst_slew $worst_limit $slew_at \
        [expr {max($worst_depth, $depth)}] [expr {max($worst_loads, $loads)}]]
}

# REPORT
set lines [list "# stall and shared-value nets at $report_corner, $check slack, extracted wires, ps"]
lappend lines "" [format "%-9s %9s %8s  %-36s %10s %6s %5s %6s  %s" \
    group registers slack "at register" transition limit depth fanout "at pin"]
dict for {group entry} $summary {
    lassign $entry count slack slack_at slew limit slew_at depth loads
    lappend lines [format "%-9s %9d %8s  %-36s %10s %6s %5d %6d  %s" \
        $group $count [figure $slack] $slack_at [figure $slew] [figure $limit] $depth $loads $slew_at]
}
lappend lines "" [format "%-9s %-36s %8s %10s %6s %5s %6s %4s  %s" \
    group register slack transition limit depth fanout nets "at pin"]
foreach row $rows {
    lassign $row group name slack slew limit depth loads nets pin
    lappend lines [format "%-9s %-36s %8s %10s %6s %5d %6d %4d  %s" \
        $group $name [figure $slack] [figure $slew] [figure $limit] $depth $loads $nets $pin]
}
set verdict $failures
if {![llength $failures]} {
    set verdict [list "net_report: PASS"]
}
lappend lines "" {*}$verdict
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report

puts [join [lrange $lines 0 [expr {[dict size $summary] + 2}]] \n]
puts [join $verdict \n]
if {[llength $failures]} {
    exit 1
}
