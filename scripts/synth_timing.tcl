# sta -exit scripts/synth_timing.tcl, from the repository root (SIGNOFF_MODE picks the mode)
set top arbutus_dsc
set netlist build/synth/$top.v
set report_dir build/synth

# SLOW CORNER LIBRARIES
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT SLVT RVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $netlist
link_design $top
read_sdc constraints/$top.sdc

# REPORTS
# Ideal clocks and no wire load, so these slacks are optimistic against layout.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report $report_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
check_setup -verbose >> $report
puts "timing report: $report"
