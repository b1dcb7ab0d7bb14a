# tclsh tools/mutant_unit_proof.tcl WORK_DIR UNIT_TABLE MUTANT_TABLE BUDGET_S SELECT RTL_FILE... -lib LIBERTY...
package require csv
package require json

lassign $argv work_dir unit_table mutant_table budget select
set rest [lrange $argv 5 end]
set split [lsearch -exact $rest -lib]
if {$split < 0} {
    error "mutant_unit_proof: no -lib in the arguments"
}
set rtl_files [lrange $rest 0 [expr {$split - 1}]]
set libs [lrange $rest [expr {$split + 1}] end]
set home [pwd]
set memory_floor_kb [expr {8 * 1024 * 1024}]

proc read_table {path} {
    set handle [open $path]
    gets $handle
    set rows {}
    while {[gets $handle row] >= 0} {
        if {[string trim $row] ne ""} {
            lappend rows [csv::split $row]
        }
    }
    close $handle
    return $rows
}

# EDITS OF EACH MUTANT
foreach row [read_table $mutant_table] {
    lassign $row seed number expect file line original mutated
    lappend edits(s$seed-m$number) [list $file $line $original $mutated]
}

# UNIT PROOFS
# SELECT is an expectation (equal, differs) or a comma list of mutants (s1-m93)
# or of mutants at one unit (s1-m93@slice_decoder).
set proofs {}
foreach row [read_table $unit_table] {
    lassign $row seed number unit expect parameters clocks reset constants unset
    set name s$seed-m$number
    set proof $name@$unit
    set wanted [split $select ,]
    if {$select ne $expect && $name ni $wanted && $proof ni $wanted} {
        continue
    }
    if {![info exists edits($name)]} {
        error "mutant_unit_proof: $name has no edits in $mutant_table"
    }
    lappend proofs $proof
    set proof_name($proof) $name
    set proof_unit($proof) $unit
    set expected($proof) $expect
    set unit_parameters($proof) $parameters
    set setup($unit) [list $clocks $reset $constants $unset]
}
if {[llength $proofs] == 0} {
    error "mutant_unit_proof: no row of $unit_table matches '$select'"
}

proc apply_edit {dir file line original mutated} {
    set path [file join $dir $file]
    set handle [open $path]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    set index [expr {$line - 1}]
    set text [lindex $lines $index]
    if {[string trim $text] ne $original} {
        error "mutant_unit_proof: $file line $line reads '[string trim $text]', expected '$original'"
    }
    regexp {^\s*} $text indent
    set lines [lreplace $lines $index $index "$indent$mutated"]
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
}

proc lib_options {} {
    global libs
    set options {}
    foreach lib $libs {
        lappend options --lib $lib
    }
    return $options
}

proc write_reference {dir unit parameters files} {
    file mkdir $dir/in
    set overrides {}
    foreach parameter $parameters {
        lappend overrides -G $parameter
    }
    if {[catch {exec gatesyn ref --top $unit {*}$overrides {*}[lib_options] -o $dir/in/ref.v \
            --findings $dir/in/ref.findings {*}$files > $dir/ref.log 2>@1}]} {
        return 0
    }
    return 1
}

# The unit is synthesized as the block is, flops of the same polarity and
# every register kept, so that its stages can guide every proof.
proc synthesize_unit {dir unit} {
    global rtl_files libs
    if {[catch {exec gatesyn tools/unit_synth.tcl $dir $unit {*}$rtl_files -lib {*}$libs \
            > $dir/synth.log 2>@1}]} {
        return 0
    }
    return 1
}

proc yaml_map {pairs} {
    set items {}
    foreach pair $pairs {
        lassign [split $pair =] key value
        lappend items "$key: $value"
    }
    return "{[join $items {, }]}"
}

proc memory_available_kb {} {
    set handle [open /proc/meminfo]
    set text [read $handle]
    close $handle
    if {![regexp {MemAvailable:\s+(\d+)} $text -> kb]} {
        return 0
    }
    return $kb
}

# Every process of a session, by the session field of /proc/PID/stat.
proc session_members {session} {
    set members {}
    foreach stat [glob -nocomplain /proc/\[0-9\]*/stat] {
        if {[catch {set handle [open $stat]}]} {
            continue
        }
        if {[catch {read $handle} text]} {
            close $handle
            continue
        }
        close $handle
        set fields [split [string trim [string range $text [expr {[string last ")" $text] + 2}] end]]]
        if {[lindex $fields 3] eq $session} {
            lappend members [file tail [file dirname $stat]]
        }
    }
    return $members
}

proc stop_session {session} {
    foreach signal {TERM KILL} {
        foreach member [session_members $session] {
            catch {exec kill -$signal $member}
        }
        after 5000
    }
}

# WATCHED RUN
# The checker runs in a session of its own, because its watcher and proof
# checker leave its process group. Memory is read every 5 s, and below 8 GB
# available the whole session is stopped, to keep other work on the machine
# from the kernel's OOM killer. A run stopped for memory could not run, and
# one that outlives its budget by five minutes is undecided.
proc run_watched {dir} {
    global budget memory_floor_kb
    file delete -force $dir/exit_status $dir/shell.pid
    exec setsid sh -c {echo $$ > shell.pid; eqcheck --config job.yaml > run.log 2>&1; echo $? > exit_status} \
        < /dev/null > /dev/null 2> /dev/null &
    set start [clock seconds]
    set stopped ""
    set session ""
    while {![file exists $dir/exit_status]} {
        after 5000
        if {$session eq "" && [file exists $dir/shell.pid]} {
            set handle [open $dir/shell.pid]
            set session [string trim [read $handle]]
            close $handle
        }
        set available [memory_available_kb]
        if {$available < $memory_floor_kb} {
            set stopped "stopped with [expr {$available / 1024}] MB available"
        } elseif {[clock seconds] - $start > $budget + 300} {
            set stopped "stopped at [expr {[clock seconds] - $start}] s, past the budget"
        }
        if {$stopped ne "" && $session ne ""} {
            stop_session $session
            break
        }
    }
    set seconds [expr {[clock seconds] - $start}]
    if {[string match "*MB available" $stopped]} {
        return [list 6 $seconds $stopped]
    }
    if {$stopped ne ""} {
        return [list 124 $seconds $stopped]
    }
    set handle [open $dir/exit_status]
    set status [string trim [read $handle]]
    close $handle
    return [list $status $seconds ""]
}

# The first design is a reference and the second the unit's netlist, since the
# checker takes no word-level cells as the candidate. eqcheck refuses inputs in
# its working folder and paths through links, hence in/ and a real WORK_DIR.
proc prove {dir unit netlist_dir} {
    global libs budget home setup
    lassign $setup($unit) clocks reset constants unset
    file copy -force $netlist_dir/$unit.v $dir/in/netlist.v
    file delete -force $dir/in/stages
    file copy $netlist_dir/stages $dir/in/stages
    file delete -force $dir/report.json $dir/difference.vcd

    set job [open $dir/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$unit'"
    puts $job "verilog_design2_top: '$unit'"
    puts $job "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
    puts $job "mode: reset"
    # A unit without a reset input starts from any power-up state, one tick in.
    if {$reset ne ""} {
        puts $job "reset: [yaml_map $reset]"
        puts $job "reset_cycles: 8"
    } else {
        puts $job "reset_cycles: 1"
    }
    if {$unset ne ""} {
        puts $job "unset_registers: $unset"
    }
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
    puts $job "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
    if {[llength $clocks] > 1} {
        puts $job "control_rule: off"
    }
    if {$constants ne ""} {
        puts $job "constants: [yaml_map $constants]"
    }
    puts $job "hints: \['in/stages'\]"
    puts $job "threads: 4"
    puts $job "budget_wall_s: $budget"
    puts $job "report_json: report.json"
    puts $job "trace_vcd: difference.vcd"
    puts $job "log_file: eqcheck.log"
    close $job

    cd $dir
    lassign [run_watched [pwd]] status seconds stopped
    cd $home

    set last ""
    if {[file exists $dir/run.log] && [file size $dir/run.log] > 0} {
        set last [string trim [exec tail -n 1 $dir/run.log]]
        regsub {^(\[[^]]*\] )+} $last "" last
    }
    set why $stopped
    if {$why eq "" && [file exists $dir/report.json]} {
        set handle [open $dir/report.json]
        set report [json::json2dict [read $handle]]
        close $handle
        if {[dict exists $report why]} {
            set why [dict get $report why]
        }
    }
    if {$why eq ""} {
        set why $last
    }
    return [list $status $seconds $why $last]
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

file mkdir $work_dir
set summary [open $work_dir/summary.csv w]
puts $summary "proof,expect,verdict,exit,seconds,why,last_line"

proc record {proof expect status seconds why last} {
    global summary
    puts $summary [csv::join [list $proof $expect [verdict $status] $status $seconds $why $last]]
    flush $summary
    puts [format "%-30s %-14s %5d s  %s" $proof [verdict $status] $seconds $why]
}

# UNMUTATED UNITS
# Each unit's netlist must first be proved equal to its own RTL, so that a
# mutant proved equal to the netlist is equal to the unmutated unit.
set units {}
foreach proof $proofs {
    if {$proof_unit($proof) ni $units} {
        lappend units $proof_unit($proof)
    }
}
foreach unit $units {
    set dir $work_dir/$unit/unmutated
    file delete -force $dir
    file mkdir $dir
    if {![synthesize_unit $dir $unit]} {
        set unit_ready($unit) 0
        record $unit@unmutated equal 4 0 "no netlist, see $dir/synth.log" ""
        continue
    }
    if {![write_reference $dir $unit {} $rtl_files]} {
        set unit_ready($unit) 0
        record $unit@unmutated equal 4 0 "no reference, see $dir/ref.log" ""
        continue
    }
    lassign [prove $dir $unit $dir] status seconds why last
    set unit_ready($unit) [expr {$status == 0}]
    record $unit@unmutated equal $status $seconds $why $last
}

# MUTANTS AGAINST THE UNIT NETLISTS
set proved 0
foreach proof $proofs {
    set name $proof_name($proof)
    set unit $proof_unit($proof)
    set netlist_dir $work_dir/$unit/unmutated
    if {!$unit_ready($unit)} {
        record $proof $expected($proof) 4 0 "the netlist of $unit is not proved equal to its RTL" ""
        continue
    }
    set dir $work_dir/$unit/$name
    file delete -force $dir
    foreach file $rtl_files {
        file mkdir [file dirname [file join $dir $file]]
        file copy $file [file join $dir $file]
    }
    foreach edit $edits($name) {
        lassign $edit file line original mutated
        if {$file ni $rtl_files} {
            error "mutant_unit_proof: $name edits $file, which is not among the RTL files"
        }
        apply_edit $dir {*}$edit
    }

    set files [lmap file $rtl_files {file join $dir $file}]
    if {[write_reference $dir $unit $unit_parameters($proof) $files]} {
        lassign [prove $dir $unit $netlist_dir] status seconds why last
    } else {
        lassign [list 4 0 "no reference, see $dir/ref.log" ""] status seconds why last
    }
    if {$status == 0} {
        incr proved
    }
    record $proof $expected($proof) $status $seconds $why $last
}
close $summary

puts "mutant_unit_proof: $proved of [llength $proofs] proved equal at their unit"
if {$proved != [llength $proofs]} {
    exit 1
}
