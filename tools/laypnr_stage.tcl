# The router ends a run under --no-guess with checks of its own. Placement
# stages answer for legality, supply, clocks and constraints; slack and pulse
# widths wait for the clock tree.
if {$::env(FLOW_STAGE) eq "place"} {
    check_run {placement power_grid clocked timed}
}
source [file join flow $::env(FLOW_STAGE).tcl]
