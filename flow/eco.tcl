set flow_input $::env(FLOW_DIR)/8_drt.odb
set timing_corners {ss SS ff FF}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, read into both corners.
define_process_corner -ext_model_index 0 X
proc load_parasitics {name} {
    global platform flow_dir timing_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $flow_dir/$name.spef
    }
}

load_parasitics eco_start
puts "eco: routed database"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# REPAIR ON THE ROUTED WIRES
# Sign-off extracts the same wires but times each corner alone. Its worst
# hold slack was 0.3 ps below the flow's in r04, and the 2 ps margins cover
# that step. A wider hold margin buys hundreds of buffers on scan paths that
# already pass. Only new and resized cells may move, so the rest is locked
# around the legalizer.
set setup_margin 2
set hold_margin 2
set repaired 0
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Every net on a new, moved or resized cell loses its wires, so the
    # router lays them again from the new guides.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr repaired
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $repaired cells new or changed, [dict size $touched] nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $flow_dir/eco_violations.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                      FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
} else {
    puts "eco: no slack under the margins, nothing to repair"
}

foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net is not connected: $message"
    }
}

# OUTPUTS
# Written before the final extraction, which drops the router's patches.
write_db $flow_dir/9_eco.odb
write_def $flow_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v

# FINAL TIMING
load_parasitics final
report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $flow_dir/eco_timing.rpt
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 20 -digits 1 >> $flow_dir/eco_timing.rpt
puts "eco: final"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

if {[llength $failures]} {
    error "eco: [llength $failures] checks failed:\n  [join $failures "\n  "]"
}
