source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# CAL0 ON THE CLOCK ROOT
# The SRAM's clock pin leaves its own buffer for the root net, which is routed
# again to reach it and extracted afresh.
set pattern ""
foreach {label macro master side} $macro_row {
    if {$label eq "CAL0"} { set pattern $macro }
}
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { set sram $inst }
}
set root ""
foreach net [$block getNets] {
    if {[regexp {^clk_root[0-9]*$} [$net getName]]} { set root $net }
}
if {$sram eq "" || $root eq ""} {
    error "clock_report_bad: no SRAM matches $pattern or no clk_root net"
}
set pin [$sram findITerm clk]
set leaf [$pin getNet]
puts "clock_report_bad: [$sram getName] moves from [$leaf getName] to [$root getName]"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental
$pin disconnect
$pin connect $root
foreach net [list $root $leaf] {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BAD_SPEF)
write_db $::env(BAD_DB)
