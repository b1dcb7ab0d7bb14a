# tclsh tools/eqcheck_job.tcl WORK_DIR NETLIST HINTS_DIR BUDGET_S LIBERTY...
lassign $argv work_dir netlist hints budget
set libs [lrange $argv 4 end]
set top arbutus_dsc
set dropped scan_out

# CANDIDATE WITHOUT SCAN OUTPUTS
# The chains end on scan_out, which the RTL ties low, so those ports are
# turned into plain wires in a copy of the netlist.
set source [open $netlist]
set text [read $source]
close $source

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
    error "eqcheck_job: no module $top in $netlist"
}
set kept {}
foreach port [split [string range $text {*}$ports] ","] {
    if {[string trim $port] ne $dropped} {
        lappend kept [string trim $port]
    }
}
set text [string replace $text {*}$ports [join $kept ",\n    "]]
set declarations [regsub -all "output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$dropped\\s*;" $text "wire\\1 $dropped;" text]
if {$declarations != 1} {
    error "eqcheck_job: expected one output declaration of $dropped in $netlist, found $declarations"
}

file mkdir $work_dir/in
set copy [open $work_dir/in/netlist.v w]
puts -nonewline $copy $text
close $copy

# JOB
proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$hints'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
