set flow_input $::env(REPORT_DB)
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# Repair may put inverter pairs on a link as well as buffers.
proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} $master }

# Loads reached from a net through buffers and inverters, as {pin inst} pairs
proc loads_behind {net} {
    set found {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend open $next }
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst]
            }
        }
    }
    return $found
}

# Cell that drives a net, through buffers and inverters
proc source_behind {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_net {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm clk] }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    [$pin getNet] getName
}

# HOLD BUFFERS BY ENDPOINT
# A buffer that repair added for hold counts once, for the endpoints behind
# it: an SRAM input if any, else a scan input if all are, else functional data.
set counts [dict create sram 0 scan 0 data 0]
set scan_links {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set loads [loads_behind [[$inst findITerm Y] getNet]]
    set class data
    if {[llength [lsearch -all -inline -index 0 $loads SI]] == [llength $loads] && [llength $loads]} {
        set class scan
    }
    foreach load $loads {
        if {[[[lindex $load 1] getMaster] isBlock]} { set class sram }
    }
    dict incr counts $class
    if {$class eq "scan"} {
        foreach load $loads {
            dict incr scan_links [[lindex $load 1] getName]
        }
    }
}

# SCAN LINKS BY LEAF
# A link whose two flops hang on different leaf nets sees the skew between them.
set links 0
set crossing 0
set buffered [dict create same 0 crossing 0]
set buffers_on [dict create same 0 crossing 0]
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set previous [source_behind [$si getNet]]
    if {$previous eq "" || [$previous findITerm QN] eq "NULL"} continue
    incr links
    set kind [expr {[clock_net $previous] eq [clock_net $inst] ? "same" : "crossing"}]
    if {$kind eq "crossing"} { incr crossing }
    if {[dict exists $scan_links [$inst getName]]} {
        dict incr buffered $kind
        dict incr buffers_on $kind [dict get $scan_links [$inst getName]]
    }
}

set lines [list "# hold buffers by endpoint class, [file tail $flow_input]"]
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {class count} $counts {
    lappend lines [format "%-6s %6d" $class $count]
}
lappend lines [format "%-6s %6d" total $total]
lappend lines "# scan links between flops: all, on one leaf net, across leaf nets"
lappend lines [format "links  %6d %6d %6d" $links [expr {$links - $crossing}] $crossing]
lappend lines [format "with hold buffers %6d %6d" [dict get $buffered same] [dict get $buffered crossing]]
lappend lines [format "hold buffers      %6d %6d" [dict get $buffers_on same] [dict get $buffers_on crossing]]
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
