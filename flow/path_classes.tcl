# A synthesized netlist is timed without wires, a placed database by placement
# estimates, both with ideal clocks, and a routed one by its extraction and
# propagated clocks.
if {[file extension $::env(REPORT_DB)] eq ".v"} {
    set flow_input netlist
    set ::env(FLOW_NETLIST) $::env(REPORT_DB)
} else {
    set flow_input $::env(REPORT_DB)
}
source [file join [file dirname [info script]] open.tcl]

# WIRES
if {$flow_input eq "netlist"} {
} elseif {$::env(REPORT_SPEF) eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $::env(REPORT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# PATH CLASSES
# The first rule that matches a path's start or end names its class. Patterns
# use ? for the hierarchy separator; port classes match port names.
set class_rules {
    "stall"                           start {u_stall?stall_q_reg*}
    "shared values: tile weights"     start {u_weights?*}
    "shared values: overdrive table"  start {u_config?active_image*}
    "calibration into corner-row SRAMs" end {u_cal?u_corner_sram??u_macro/*}
    "SRAM writes"                     end {*u_macro/*}
    "SRAM reads"                      start {*u_macro/*}
    "stream port"                     port {strm_*}
    "calibration port"                port {cal_*}
    "frame-store port"                port {fs_*}
    "pixel port"                      port {pix_*}
    "ring and scan ports"             port {ring_* scan_* rst_n ring_rst_n}
    "demura blend"                    end {u_demura?*}
    "overdrive blend"                 end {u_od?*}
    "prediction loop"                 end {u_dec?.u_rate* u_dec?.g_substream* u_dec?.u_recon*}
    "decoder, other"                  end {u_dec?* u_rb?* u_ingress*}
    "calibration fetch"               end {u_cal*}
    "prefetch and write-back"         end {u_prefetch* u_writeback*}
    "output"                          end {u_output*}
}

proc pin_name {pin} {
    set object [get_property $pin full_name]
    return $object
}

proc path_class {start end} {
    foreach {name where patterns} $::class_rules {
        set subject [expr {$where eq "start" ? $start : $end}]
        foreach pattern $patterns {
            if {$where eq "port"} {
                if {[string match $pattern $start] || [string match $pattern $end]} {
                    return $name
                }
            } elseif {[string match $pattern $subject]} {
                return $name
            }
        }
    }
    return "other"
}

report_tns
report_wns
# Endpoints within 100 ps of a miss are read, so that a class that meets
# still shows its worst slack.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100.0]
foreach {name where patterns} $class_rules {
    dict set worst $name ""
    dict set count $name 0
}
dict set worst other ""
dict set count other 0
set failing 0
foreach path_end $ends {
    set start [pin_name [get_property $path_end startpoint]]
    set end [pin_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set name [path_class $start $end]
    if {$slack < 0.0} {
        dict incr count $name
        incr failing
    }
    if {[dict get $worst $name] eq "" || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $start $end]
    }
}

set report [open $::env(REPORT_FILE) w]
set line [format "%-36s %9s %9s  %s" class worst failing "worst path"]
puts $report $line
puts $line
dict for {name found} $worst {
    if {$found eq ""} {
        set line [format "%-36s %9s %9d" $name ">100" 0]
    } else {
        lassign $found slack start end
        set line [format "%-36s %9.1f %9d  %s -> %s" $name $slack [dict get $count $name] $start $end]
    }
    puts $report $line
    puts $line
}
set line [format "%-36s %9s %9d" "all failing endpoints" "" $failing]
puts $report $line
puts $line
close $report
