# DESIGN
set top_module arbutus_dsc
set reset_ports {rst_n ring_rst_n}

# FLOORPLAN
set target_utilization 0.56
# Growth from the synthesized cells with their scan twins to the routed cells
# (taps, tree, port and hold buffers, repair), as measured at global route in
# r07 (7.2%), whose hold repair was settled at its causes
set growth_allowance 0.07
set die_aspect 2.0              ;# width over height
set core_margin 1.08            ;# four rows, on the site grid too
set row_height 0.270
set site_width 0.054
set macro_halo 1.0              ;# rows kept this far from every macro edge
set macro_gap 2.0               ;# between macros that stand back to back
set stack_gap 0.192             ;# between stacked macros, in whole M4 pitches
set min_column 16.0             ;# 14 um of rows for taps, plus a halo each side

# Macro row west to east: label, instance pattern, master, side of its pins.
# The pattern uses ? for the hierarchy separator, which synthesis writes as . or /.
set macro_row {
    RB0  u_rb0?u_sram?u_macro             fakeram_256x64   east
    RB1  u_rb1?u_sram?u_macro             fakeram_256x64   east
    LB0  u_dec0?u_line_sram?u_macro       fakeram7_256x256 west
    LB1  u_dec1?u_line_sram?u_macro       fakeram7_256x256 east
    CAL0 u_cal?u_corner_sram0?u_macro     fakeram_256x128  west
    CAL1 u_cal?u_corner_sram1?u_macro     fakeram_256x128  east
    CAL2 u_cal?u_corner_sram2?u_macro     fakeram_256x128  west
    FS0  u_prefetch?u_pixel_sram0?u_macro fakeram_256x128  east
    FS1  u_prefetch?u_pixel_sram1?u_macro fakeram_256x128  west
}
set stacked_macros {RB0 RB1}    ;# RB0 stands on RB1 in the first slot

# Logic columns in front of the pin edges, at the widths of the 290 um plan die.
# They scale with the die together with the east region.
set columns {
    ingress  RB0  LB0  20.0
    line     LB1  CAL0 20.0
    cal      CAL1 CAL2 18.0
    prefetch FS0  FS1  20.0
}
set east_region 38.0

# Pins by interface: side, port patterns and the stretch of that edge they use.
# A stretch runs between two macro edges (LB1.west) or core edges (core.east).
# On the west and east sides, band is the part above the macro row.
set pin_groups {
    stream      west  {strm_*}         band
    calibration north {cal_*}          {LB1.west CAL2.east}
    frame_read  north {fs_rd_*}        {FS0.west FS1.east}
    frame_write north {fs_wr_*}        {FS1.east core.east}
    pixel       east  {pix_*}          band
    ring_scan   south {ring_* scan_*}  {FS1.east core.east}
}
set clock_pin_order {clk rst_n ring_clk ring_rst_n}
set clock_pin_column cal
set clock_pin_pitch 1.0

# ROUTING
set signal_layers {M2 M7}       ;# M1 carries only cell pins and rails
set clock_layers {M4 M7}
set route_adjustment 0.25       ;# share of each layer's tracks held back in global routing
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set supply_layers {M8 M9}
set supply_nets {VDD VSS}

# SCAN
set scan_chains {clk 11 ring_clk 5}  ;# in proportion to each clock's flops
set scan_chain_spread 0.05      ;# longest chain over the mean of all chains, at most
set scan_enable_fanout 16       ;# loads of one scan_en buffer

# PLACEMENT
set place_density 0.50
set place_seed 1

# REPAIR
set hold_repair_options {}      ;# further options of every hold repair
