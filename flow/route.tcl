set stage $::env(FLOW_STAGE)
set flow_input [dict get [list grt $::env(FLOW_DIR)/6_cts.odb drt $::env(FLOW_DIR)/7_grt.odb] $stage]
set timing_corners {ss SS ff FF}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# As in the clock tree stage, scan_en setup at the functional period is cut.
set_false_path -setup -from [get_ports scan_en]

# ROUTING LAYERS
# M1 carries only cell pins and rails, so signals start on M2.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# GLOBAL ROUTE
# Overflow stops the stage.
global_route -congestion_report_file $flow_dir/${stage}_congestion.rpt -verbose
estimate_parasitics -global_routing

# UNCONSTRAINED ENDPOINTS
# As in the clock tree stage, only input ports that drive nothing may be left.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $text] {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]]} {
        lappend failures "unconstrained endpoint $name"
    }
}

if {$stage eq "grt"} {
    puts "route: global route before repair"
    report_wns
    report_tns
    report_worst_slack -min

    # REPAIR ON GLOBAL ROUTES
    # On r05, of the endpoints within 20 ps of a hold miss on global-route
    # estimates, one in 20 lost more than 3.5 ps once extracted (one in 100
    # lost 6 ps, the worst 11.7 ps). The margin covers 19 in 20, and the ECO
    # stage repairs the rest on extracted wires.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 4 {*}$hold_repair_options
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    estimate_parasitics -global_routing

    # TIMING ON GLOBAL ROUTES
    report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $flow_dir/grt_timing.rpt
    report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 20 -digits 1 >> $flow_dir/grt_timing.rpt
    puts "route: global route after repair"
    report_wns
    report_tns
    report_worst_slack -min
    report_worst_slack -max
    report_design_area

    if {[llength $failures]} {
        error "route: [llength $failures] checks failed:\n  [join $failures "\n  "]"
    }
    write_db $flow_dir/7_grt.odb
    return
}

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/drt_violations.rpt -verbose 1

# The kit's technology LEF states no antenna rules and the library has no
# diode, so there is no antenna repair.

# FILL AND SUPPLY
# Plain fill only, in each flavor so that every implant finds its own. Decap
# cells put in after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net is not connected: $message"
    }
}

# OUTPUTS
# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/8_drt.odb

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, read into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/drt.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $flow_dir/drt.spef
}
report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $flow_dir/drt_timing.rpt
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 20 -digits 1 >> $flow_dir/drt_timing.rpt
puts "route: detailed route"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

if {[llength $failures]} {
    error "route: [llength $failures] checks failed:\n  [join $failures "\n  "]"
}
