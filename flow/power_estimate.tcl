# A layout before detailed routing cannot be extracted, so its power is
# estimated here: placement wires, the typical corner, and the activity that
# sign-off's workload run gave the same netlist.
set flow_input $::env(REPORT_DB)
set timing_corners {tt TT}
source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

# ACTIVITY
# The file gives each pin's transitions per second and its duty, and sets
# them by two commands of its own, which take them here as transitions per
# period of clk. The clock ports keep the activity of their clocks.
set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty -clock clk
}
proc ::sta::set_power_input_port_activity {port density duty} {
    if {[get_full_name $port] in {clk ring_clk}} return
    set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty -clock clk
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# POWER
set report [open $::env(REPORT_FILE) w]
with_output_to_variable text { report_power -digits 4 }
puts $report $text
close $report
puts $text
