# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top arbutus_dsc
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# The first file sets the units (ps, fF), so LVT comes first and the SRAMs last.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach vt {LVT SLVT RVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

# The kit's barred cells, and the flops with a Q output, which have no scan
# twin. Scan flops are swapped in after placement and the clock gates are
# instantiated, so the RTL's gates draw an expected OUT-012 warning.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# DESIGN RULES
# Registers pair by name with the RTL, equal ones (the stall replicas) included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival once the tree is
# built. A zero latency makes synthesis count them the same way, where it would
# otherwise charge each output the depth of its estimated tree.
set_clock_latency 0 [get_clocks {clk ring_clk}]

# Synthesis aims 60 ps inside the sign-off setup uncertainty, because its wire
# estimate left the placed demura and overdrive sums up to 50 ps short. A level
# may set its own aim (SYNTH_MARGIN_PS) and options (SYNTH_OPTIONS).
set margin 60
if {[info exists ::env(SYNTH_MARGIN_PS)]} {
    set margin $::env(SYNTH_MARGIN_PS)
}
set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks clk]
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
    set options $::env(SYNTH_OPTIONS)
}

# The pipeline's clock gates are instantiated in the RTL. Hold them whole even
# where synthesis could prove an enable constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -stages $out_dir/stages {*}$options
report_results
report_estimate -path_count 20
write_netlist $out_dir/$top.v

# CELL COUNT
# Buffers and ties are left out of the logic count, as in the sign-off size
# check, since layout rebuilds them.
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_usage.txt
set total 0
set drivers 0
set macros 0
array set by_vt {L 0 SL 0 R 0}
set usage [open $out_dir/cell_usage.txt]
foreach line [split [read $usage] "\n"] {
    if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} {
        continue
    }
    if {[string match fakeram* $cell]} {
        incr macros $count
        continue
    }
    incr total $count
    if {[regexp {^(BUF|HB|TIE)} $cell]} {
        incr drivers $count
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
        incr by_vt($vt) $count
    }
}
close $usage

set netlist [open $out_dir/$top.v]
set text [read $netlist]
close $netlist
set stall_replicas [regexp -all {\\u_stall\.stall_q_reg\[\d+\]\S*\s+\(} $text]
set clock_gates [regexp -all {\mICGx\d\w*_ASAP7_75t_\w+\s} $text]
if {$stall_replicas < 2} {
    error "synth.tcl: the stall replicas u_stall.stall_q_reg were merged ($stall_replicas left)"
}

set summary [open $out_dir/cell_count.txt w]
foreach {label value} [list \
        "logic cells" [expr {$total - $drivers}] \
        "total cells" $total \
        "buffers and ties" $drivers \
        "macros" $macros \
        "stall replicas" $stall_replicas \
        "clock gates" $clock_gates \
        "LVT share" [format "%.1f%%" [expr {100.0 * $by_vt(L) / $total}]] \
        "SLVT share" [format "%.1f%%" [expr {100.0 * $by_vt(SL) / $total}]] \
        "RVT share" [format "%.1f%%" [expr {100.0 * $by_vt(R) / $total}]]] {
    set text [format "%-26s %s" $label $value]
    puts $summary $text
    puts $text
}
close $summary
