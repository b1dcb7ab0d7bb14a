# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row and M9 straps over the whole core, joined by
# a via stack wherever a strap crosses a rail of its own net.
# M8 runs only over the SRAMs. Its spacing rule for long wires keeps any stack
# about 1 um clear of an M8 strap, so an M8 strap across the rows would cut
# the rails beneath it off from M9.
set m9_width 1.0
set m9_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# The stacks pass V6 and V8, whose default arrays break the cut spacing rules.
# Two cuts a layer keep each stack to a few routing tracks on M3 to M7, where a
# stack as wide as the strap would close them all beneath it.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAM GRID
# M5 straps cross the M4 supply pins of each SRAM, and M8 straps over the SRAM
# cross both the M5 straps and the M9 straps of the core grid.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.2 -pitch 2.16 -offset 1.0
# The M8 straps are 0.6 um wide because the stacks from M5 take the strap's
# width on M6, whose shapes may be at most 0.64 um across (M6.W.2).
add_pdn_stripe -grid sram -layer M8 -width 0.6 -spacing 1.0 -pitch 8.64 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# SUPPLY CHECK
foreach net $supply_nets {
    check_power_grid -net $net -floorplanning
}
