set report_corner $::env(REPORT_CORNER)
if {$report_corner ni {ss ff}} {
    error "scan_enable_report: unknown corner $report_corner"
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

set check [dict get {ss setup ff hold} $report_corner]
set path_delay [dict get {ss max ff min} $report_corner]
set scan_enable [get_ports scan_en]
set clocks {clk ring_clk}
set failures {}

proc fail {message} {
    lappend ::failures "scan_enable_report: FAIL $message"
}

proc readable {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# SCAN-ENABLE PINS
# SE of every scan flop and of every clock gate, with the clock at its cell's
# clock pin
set enable_pins {}
foreach {kind pattern} {flop SDFH* gate ICG*} {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
        set pin [get_pins -quiet -of_objects $cell -filter "name == SE"]
        if {$pin eq ""} {
            fail "[get_full_name $cell] ([get_property $cell ref_name]) has no SE pin"
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        set cell_clocks [expr {$clock_pin eq "" ? {} : [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]}]
        set clock [expr {[llength $cell_clocks] ? [join [lsort $cell_clocks] +] : "-"}]
        dict set enable_pins [get_full_name $pin] [list $kind $clock]
    }
}
set flop_count [dict size [dict filter $enable_pins script {pin entry} {expr {[lindex $entry 0] eq "flop"}}]]
if {!$flop_count} {
    fail "no scan flop (SDFH*) in the layout"
}

# EXTRACTION COVERAGE
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
    dict set unannotated [string trim $name] 1
}
set bare {}
foreach pin [get_fanout -from $scan_enable] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
        lappend bare [get_full_name $pin]
    }
}
if {[llength $bare]} {
    fail "[llength $bare] drivers of the scan_en tree have no extracted parasitics, first [lindex $bare 0]"
}

# TIMED ENDPOINTS
# One path an endpoint and group finds every endpoint, so the group count is
# the number of pins that scan_en reaches. An endpoint can show up in two
# groups, once for each clock of the input delay, and keeps its worse slack.
set reached [llength [get_fanout -from $scan_enable -endpoints_only]]
set path_ends [find_timing_paths -from $scan_enable -path_delay $path_delay \
    -group_path_count [expr {max(1, $reached)}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed {}
set slacks {}
foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set clock_object [get_property $path_end endpoint_clock]
    set clock [expr {$clock_object eq "" ? "-" : [get_full_name $clock_object]}]
    set slack [get_property $path_end slack]
    if {![readable $slack]} {
        fail "$endpoint: $check slack cannot be read ($slack)"
        continue
    }
    lappend slacks $slack
    if {![dict exists $timed $endpoint] || $slack < [lindex [dict get $timed $endpoint] 1]} {
        dict set timed $endpoint [list $clock $slack]
    }
}

# COUNTS AND WORST SLACK BY CLOCK
# Pins and endpoints of no clock go in a row of their own, named -
proc clock_row {clock} {
    if {![dict exists $::summary $clock]} {
        dict set ::summary $clock [dict create flops 0 gates 0 flop 0 gate 0 other 0 negative 0 slack "" at ""]
    }
}
set summary {}
foreach clock $clocks {
    clock_row $clock
}
dict for {pin entry} $enable_pins {
    lassign $entry kind clock
    clock_row $clock
    dict update summary $clock row { dict incr row ${kind}s }
}
dict for {endpoint entry} $timed {
    lassign $entry clock slack
    clock_row $clock
    set kind other
    if {[dict exists $enable_pins $endpoint]} {
        set kind [lindex [dict get $enable_pins $endpoint] 0]
    }
    dict update summary $clock row {
        dict incr row $kind
        if {$slack < 0} {
            dict incr row negative
        }
        if {[dict get $row slack] eq "" || $slack < [dict get $row slack]} {
            dict set row slack $slack
            dict set row at $endpoint
        }
    }
}

dict for {clock row} $summary {
    set endpoints [expr {[dict get $row flop] + [dict get $row gate] + [dict get $row other]}]
    if {$clock ne "-" && [dict get $row flops] && !$endpoints} {
        fail "$clock: no endpoint timed from scan_en at $report_corner, the clock has [dict get $row flops] scan flops"
    }
    if {[dict get $row negative]} {
        fail [format "%s: %s slack %.1f ps at %s at %s, %d endpoints below zero" \
            $clock $check [dict get $row slack] [dict get $row at] $report_corner [dict get $row negative]]
    }
}

# Every SE pin must be an endpoint of scan_en
# A clock gate whose test enable is tied low serves a macro, which is not
# scanned, so shift leaves that gate to its enable. It is listed, not timed.
set tied_gates {}
foreach {kind label} {flop "scan-flop SE pins" gate "clock-gate SE pins"} {
    set pins {}
    set untimed {}
    dict for {pin entry} $enable_pins {
        if {[lindex $entry 0] ne $kind} continue
        lappend pins $pin
        if {[dict exists $timed $pin]} continue
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"]
        if {$kind eq "gate" && [llength $drivers] == 1
            && [string match TIELO* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
            lappend tied_gates $pin
            continue
        }
        lappend untimed $pin
    }
    if {[llength $untimed]} {
        fail "[expr {[llength $pins] - [llength $untimed]}] of [llength $pins] $label timed from scan_en at $report_corner, first untimed [lindex $untimed 0]"
    }
}

# WORST PATHS
# The ten worst of all groups, by the slack of the tenth
set paths_text "No paths from scan_en."
if {[llength $slacks]} {
    set sorted [lsort -real $slacks]
    set tenth [lindex $sorted [expr {min(9, [llength $sorted] - 1)}]]
    with_output_to_variable paths_text [list report_checks -from $scan_enable -path_delay $path_delay \
        -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
        -slack_max [expr {$tenth + 0.001}] -format full_clock_expanded -fields {slew cap fanout} -digits 1]
}

# REPORT
set lines [list "# scan_en paths at $report_corner in mode $::mode, $check slack, extracted wires, ps"]
lappend lines "" [format "%-9s %10s %8s %11s %8s %6s %8s  %s" \
    clock "scan flops" timed "clock gates" timed other slack "at endpoint"]
dict for {clock row} $summary {
    dict with row {
        lappend lines [format "%-9s %10d %8d %11d %8d %6d %8s  %s" \
            $clock $flops $flop $gates $gate $other [figure $slack] $at]
    }
}
if {[llength $tied_gates]} {
    lappend lines "" "clock gates with the test enable tied low: [llength $tied_gates]"
    foreach pin [lsort $tied_gates] {
        lappend lines "  $pin"
    }
}
set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
set verdict $failures
if {![llength $failures]} {
    set gate_count [expr {[dict size $enable_pins] - $flop_count - [llength $tied_gates]}]
    set verdict [list [format "scan_enable_report: PASS %d scan-flop and %d clock-gate SE pins timed from scan_en, worst %s slack %.1f ps at %s" \
        $flop_count $gate_count $check $worst $report_corner]]
}
set table_end [llength $lines]
lappend lines "" "# worst paths from scan_en" "" {*}[split [string trimright $paths_text] \n]
lappend lines "" {*}$verdict
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report

puts [join [lrange $lines 0 [expr {$table_end - 1}]] \n]
puts [join $verdict \n]
if {[llength $failures]} {
    exit 1
}
