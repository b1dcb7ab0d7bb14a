set flow_input $::env(FLOW_DIR)/4_scan_stitch.odb
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every endpoint must be timed and every register clocked before placement.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    lappend failures "unconstrained endpoints or unclocked registers (check_setup above)"
}

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# PORT BUFFERS
# Every port meets a buffer of its own, so the integrator's load and driver
# never reach the logic.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# MACRO CHECKS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLY CHECK
global_connect
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net is not connected: $message"
    }
}

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $flow_dir/place_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $flow_dir/place_timing.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area

if {[llength $failures]} {
    error "place: [llength $failures] checks failed:\n  [join $failures "\n  "]"
}

# OUTPUTS
write_db $flow_dir/5_place.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v

# CONGESTION ESTIMATE
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/place_congestion.rpt
