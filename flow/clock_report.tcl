set report_corner $::env(REPORT_CORNER)
if {$report_corner ni {ss ff}} {
    error "clock_report: unknown corner $report_corner"
}

# LIMITS
set clk_skew_limit 50           ;# over the registers, twice the tree builder's bound, room for extracted wires
set clk_insertion_limit 400     ;# the 5% derates each way cost up to a tenth of it on paths that share no branch
set sram_early_limit [dict get {ss 120 ff 75} $report_corner]  ;# ahead of the mean register arrival, see the specification's Clock trees
set sram_late_limit 40          ;# behind it, where each picosecond costs hold at inputs that want 50 ps
set ring_skew_limit 100         ;# ring_clk runs at 10 ns, so its skew matters for hold alone

set flow_input $::env(REPORT_DB)
set timing_corners [dict create $report_corner [string toupper $report_corner]]
source [file join [file dirname [info script]] open.tcl]

# EXTRACTED WIRES
read_spef -corner $report_corner $::env(REPORT_SPEF)

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures {}

proc fail {message} {
    lappend ::failures "clock_report: FAIL $message"
}

# Late arrival of the clock's rising edge at a pin, or empty
proc late_arrival {clock corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high [expr {$high - $low}]
}

# EXTRACTION COVERAGE
# A clock net that the parasitics leave out would be timed without its wires.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "clock net [get_full_name $net] has no extracted parasitics"
    }
}

# SINKS
# Registers of each clock, with clock gates left out, and the SRAM clock pins,
# which join clk. The timer counts the SRAMs among the registers, so they are
# told apart by their masters.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram_pins [get_full_name [get_pins [string map {\\ {}} [$inst getName]]/clk]] 1
    }
}

set macro_count [expr {[llength $macro_row] / 4}]
if {[dict size $sram_pins] != $macro_count} {
    fail "[dict size $sram_pins] SRAMs in the layout, the floorplan places $macro_count"
}

set arrivals {}
set sram_arrivals {}
foreach clock {clk ring_clk} {
    set missing {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $sram_pins [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
        set late [late_arrival $clock $report_corner $pin]
        if {$late eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            dict set arrivals $clock [get_full_name $pin] $late
        }
    }
    if {[llength $missing]} {
        fail "$clock: no arrival at [llength $missing] registers at $report_corner, first [lindex $missing 0]"
    }
    if {![dict exists $arrivals $clock]} {
        fail "$clock: no register has an arrival at $report_corner"
    }
}
foreach pin [dict keys $sram_pins] {
    set late [late_arrival clk $report_corner [get_pins $pin]]
    if {$late eq ""} {
        fail "clk: no arrival at SRAM clock pin $pin at $report_corner"
    } else {
        dict set sram_arrivals $pin $late
    }
}

# FIGURES AND LIMITS
set lines [list "# late rising-edge arrival at the sinks, ps, at $report_corner with extracted wires"]
lappend lines "" [format "%-9s %-6s %6s %6s %7s %7s %7s %7s %9s %9s %11s" \
    clock corner flops srams min mean max skew "flop skew" "flop mean" srams]
set extremes {}
set checks {}
foreach clock [dict keys $arrivals] {
    set flops [dict get $arrivals $clock]
    set srams {}
    if {$clock eq "clk"} {
        set srams $sram_arrivals
    }
    set sinks [dict merge $flops $srams]
    lassign [spread [dict values $sinks]] low mean high skew
    lassign [spread [dict values $flops]] - flop_mean - flop_skew
    set sram_range -
    if {[dict size $srams]} {
        lassign [spread [dict values $srams]] sram_low - sram_high
        set sram_range [format "%.1f-%.1f" $sram_low $sram_high]
    }
    lappend lines [format "%-9s %-6s %6d %6d %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f %11s" $clock $report_corner \
        [dict size $flops] [dict size $srams] $low $mean $high $skew $flop_skew $flop_mean $sram_range]

    set order [lsort -real -stride 2 -index 1 $sinks]
    lappend extremes [format "%-9s %-8s %7.1f  %s" $clock earliest [lindex $order 1] [lindex $order 0]]
    lappend extremes [format "%-9s %-8s %7.1f  %s" $clock latest [lindex $order end] [lindex $order end-1]]

    set skew_limit [expr {$clock eq "clk" ? $clk_skew_limit : $ring_skew_limit}]
    set flop_order [lsort -real -stride 2 -index 1 $flops]
    lappend checks [list "$clock skew over registers" $flop_skew $skew_limit]
    if {$flop_skew > $skew_limit} {
        fail [format "%s skew %.1f ps over the registers at %s, above %d ps, from %s to %s" \
            $clock $flop_skew $report_corner $skew_limit [lindex $flop_order 0] [lindex $flop_order end-1]]
    }
    if {$clock eq "clk"} {
        lappend checks [list "clk insertion delay" $high $clk_insertion_limit]
        if {$high > $clk_insertion_limit} {
            fail [format "clk insertion delay %.1f ps at %s, above %d ps, at %s" \
                $high $report_corner $clk_insertion_limit [lindex $order end-1]]
        }
        set earliest 0
        set latest 0
        dict for {pin late} $srams {
            set offset [expr {$late - $flop_mean}]
            set earliest [expr {max($earliest, -$offset)}]
            set latest [expr {max($latest, $offset)}]
            set limit [expr {$offset < 0 ? $sram_early_limit : $sram_late_limit}]
            if {abs($offset) > $limit} {
                fail [format "clk SRAM %s arrives at %.1f ps, %.1f ps %s the mean register arrival %.1f ps at %s, limit %d ps" \
                    $pin $late [expr {abs($offset)}] [expr {$offset < 0 ? "ahead of" : "behind"}] \
                    $flop_mean $report_corner $limit]
            }
        }
        lappend checks [list "SRAM ahead of flop mean" $earliest $sram_early_limit]
        lappend checks [list "SRAM behind flop mean" $latest $sram_late_limit]
    }
}

# SRAM clock pins against the mean register arrival
if {[dict exists $arrivals clk]} {
    set flop_mean [lindex [spread [dict values [dict get $arrivals clk]]] 1]
    lappend lines "" [format "%-40s %7s %7s" "SRAM clock pin" arrival offset]
    dict for {pin late} $sram_arrivals {
        lappend lines [format "%-40s %7.1f %+7.1f" $pin $late [expr {$late - $flop_mean}]]
    }
}
lappend lines "" "# earliest and latest sinks" {*}$extremes
lappend lines "" [format "%-28s %7s %7s" check figure limit]
foreach entry $checks {
    lassign $entry name figure limit
    lappend lines [format "%-28s %7.1f %7d  %s" $name $figure $limit [expr {$figure > $limit ? "fail" : "pass"}]]
}

# REPORT
set verdict $failures
if {![llength $failures]} {
    set verdict [list "clock_report: PASS"]
}
lappend lines "" {*}$verdict
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
