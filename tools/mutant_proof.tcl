# tclsh tools/mutant_proof.tcl WORK_DIR TABLE NETLIST STAGES_DIR BUDGET_S SELECT RTL_FILE... -lib LIBERTY...
package require csv
package require json

lassign $argv work_dir table netlist stages budget select
set rest [lrange $argv 6 end]
set split [lsearch -exact $rest -lib]
if {$split < 0} {
    error "mutant_proof: no -lib in the arguments"
}
set rtl_files [lrange $rest 0 [expr {$split - 1}]]
set libs [lrange $rest [expr {$split + 1}] end]
set top arbutus_dsc
set home [pwd]

# MUTANTS
# SELECT is an expectation (equal, differs) or a comma list of names (s0-m9).
set source [open $table]
gets $source
set names {}
while {[gets $source row] >= 0} {
    if {[string trim $row] eq ""} {
        continue
    }
    lassign [csv::split $row] seed number expect file line original mutated
    set name s$seed-m$number
    if {$select ne $expect && $name ni [split $select ,]} {
        continue
    }
    if {$name ni $names} {
        lappend names $name
    }
    set expected($name) $expect
    lappend edits($name) [list $file $line $original $mutated]
}
close $source
if {[llength $names] == 0} {
    error "mutant_proof: no row of $table matches '$select'"
}

proc apply_edit {dir file line original mutated} {
    set path [file join $dir $file]
    set handle [open $path]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    set index [expr {$line - 1}]
    set text [lindex $lines $index]
    if {[string trim $text] ne $original} {
        error "mutant_proof: $file line $line reads '[string trim $text]', expected '$original'"
    }
    regexp {^\s*} $text indent
    set lines [lreplace $lines $index $index "$indent$mutated"]
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
}

proc write_reference {dir files} {
    global top libs
    file mkdir $dir/in
    set lib_options {}
    foreach lib $libs {
        lappend lib_options --lib $lib
    }
    if {[catch {exec gatesyn ref --top $top {*}$lib_options -o $dir/in/ref.v \
            --findings $dir/in/ref.findings {*}$files > $dir/ref.log 2>@1}]} {
        return 0
    }
    return 1
}

# The reference is the first design and the unmutated netlist the second, so
# the same synthesis stages guide every proof. eqcheck refuses inputs in its
# working folder and paths through links, hence in/ and a real WORK_DIR.
proc prove {dir} {
    global top libs netlist stages budget home
    file copy -force $netlist $dir/in/netlist.v
    file delete -force $dir/in/stages
    file copy $stages $dir/in/stages
    file delete -force $dir/report.json $dir/difference.vcd

    set job [open $dir/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
    puts $job "mode: reset"
    puts $job "reset: {rst_n: 0, ring_rst_n: 0}"
    puts $job "reset_cycles: 8"
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
    puts $job "clock: \['clk', 'ring_clk'\]"
    puts $job "control_rule: off"
    puts $job "constants: {scan_en: 0}"
    puts $job "hints: \['in/stages'\]"
    puts $job "threads: 4"
    puts $job "budget_wall_s: $budget"
    puts $job "report_json: report.json"
    puts $job "trace_vcd: difference.vcd"
    puts $job "log_file: eqcheck.log"
    close $job

    # A hung run is stopped five minutes past its own budget and counts as
    # undecided.
    set start [clock seconds]
    cd $dir
    set status 0
    if {[catch {exec timeout [expr {$budget + 300}] eqcheck --config job.yaml > run.log 2>@1} message options]} {
        set status [lindex [dict get $options -errorcode] end]
        if {![string is integer -strict $status]} {
            set status 5
        }
    }
    cd $home
    set seconds [expr {[clock seconds] - $start}]

    set why ""
    if {[file exists $dir/report.json]} {
        set handle [open $dir/report.json]
        set report [json::json2dict [read $handle]]
        close $handle
        if {[dict exists $report why]} {
            set why [dict get $report why]
        }
    }
    if {$why eq ""} {
        set why [string trim [exec tail -n 1 $dir/run.log]]
        regsub {^(\[[^]]*\] )+} $why "" why
    }
    return [list $status $seconds $why]
}

proc verdict {status} {
    switch -- $status {
        0 {return "proved"}
        1 {return "not equal"}
        2 {return "undecided"}
        124 {return "undecided"}
        default {return "could not run"}
    }
}

# UNMUTATED DESIGN
# Every mutant is judged against the netlist, so the netlist must first be
# proved equal to the RTL as it stands.
file mkdir $work_dir
set summary [open $work_dir/summary.csv w]
puts $summary "mutant,expect,verdict,exit,seconds,why"

set golden_dir $work_dir/golden
file delete -force $golden_dir
if {![write_reference $golden_dir $rtl_files]} {
    error "mutant_proof: no reference of the RTL, see $golden_dir/ref.log"
}
lassign [prove $golden_dir] status seconds why
puts $summary [csv::join [list unmutated equal [verdict $status] $status $seconds $why]]
flush $summary
puts [format "%-10s %-14s %5d s  %s" unmutated [verdict $status] $seconds $why]
if {$status != 0} {
    close $summary
    puts "mutant_proof: the netlist is not proved equal to the RTL, so no mutant is judged"
    exit 1
}

# MUTANTS AGAINST THE NETLIST
set proved 0
foreach name $names {
    set dir $work_dir/$name
    file delete -force $dir
    foreach file $rtl_files {
        file mkdir [file dirname [file join $dir $file]]
        file copy $file [file join $dir $file]
    }
    foreach edit $edits($name) {
        lassign $edit file line original mutated
        if {$file ni $rtl_files} {
            error "mutant_proof: $name edits $file, which is not among the RTL files"
        }
        apply_edit $dir {*}$edit
    }

    if {[write_reference $dir [lmap file $rtl_files {file join $dir $file}]]} {
        lassign [prove $dir] status seconds why
    } else {
        lassign [list 4 0 "no reference, see $dir/ref.log"] status seconds why
    }
    if {$status == 0} {
        incr proved
    }
    puts $summary [csv::join [list $name $expected($name) [verdict $status] $status $seconds $why]]
    flush $summary
    puts [format "%-10s %-14s %5d s  %s" $name [verdict $status] $seconds $why]
}
close $summary

puts "mutant_proof: $proved of [llength $names] proved equal to the unmutated design"
if {$proved != [llength $names]} {
    exit 1
}
