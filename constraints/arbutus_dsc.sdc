# MODE
# Sign-off names the mode. The flow may ask for mode flow, which times as func
# but leaves scan_en free, so that the scan paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "arbutus_dsc.sdc: unknown mode $mode"
}

# The 1.2 GHz grade runs the core clock at 833 ps, which it passes in
# CORE_PERIOD_PS. Every other level keeps 943 ps.
set func_period 943.0
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
}
set shift_period 10000.0
set ring_period 10000.0
set clk_period [expr {$mode eq "shift" ? $shift_period : $func_period}]

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# OCV DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# CASE ANALYSIS
# scan_en is held low in functional operation. In shift it stays free, so that
# its paths to the scan flops and to the clock gates' test enables are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en] ;# no shifting in functional operation
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
    set stream_budget [expr {0.4 * $clk_period}]
    set cal_in_budget $stream_budget
    set cal_out_budget $stream_budget
    set frame_budget $stream_budget
    set pixel_out_budget $stream_budget
    set pixel_ready_budget $stream_budget
} else {
    set stream_budget 380
    set cal_in_budget 510
    set cal_out_budget 470
    set frame_budget 470
    set pixel_out_budget 340
    set pixel_ready_budget 420
}
set scan_budget [expr {0.4 * $clk_period}]
set ring_budget [expr {0.4 * $ring_period}]

# The flow times both corners in one session, where ring_clk's mean arrival
# at FF reads about 18 ps later than sign-off's, which times each corner
# alone (r35). Hold repair on every input timed against ring_clk therefore
# works to 30 ps more than sign-off asks, in mode flow only.
set ring_hold_margin [expr {$mode eq "flow" ? -30 : 0}]

# Stream (west)
set stream_in [get_ports {strm_valid strm_sof strm_data[*]}]
set_input_delay {*}$core -max $stream_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_budget [get_ports strm_ready]
set_output_delay {*}$core -min 0 [get_ports strm_ready]

# Calibration read (north)
set cal_in [get_ports {cal_req_ready cal_rsp_valid cal_rsp_data[*]}]
set cal_out [get_ports {cal_req_valid cal_req_addr[*] cal_rsp_ready}]
set_input_delay {*}$core -max $cal_in_budget $cal_in
set_input_delay {*}$core -min 0 $cal_in
set_output_delay {*}$core -max $cal_out_budget $cal_out
set_output_delay {*}$core -min 0 $cal_out

# Frame-store read and write (north)
set frame_in [get_ports {fs_rd_req_ready fs_rd_rsp_valid fs_rd_rsp_data[*] fs_wr_ready}]
set frame_out [get_ports {fs_rd_req_valid fs_rd_req_addr[*] fs_rd_rsp_ready fs_wr_valid fs_wr_addr[*] fs_wr_data[*]}]
set_input_delay {*}$core -max $frame_budget $frame_in
set_input_delay {*}$core -min 0 $frame_in
set_output_delay {*}$core -max $frame_budget $frame_out
set_output_delay {*}$core -min 0 $frame_out

# Pixel (east)
set pixel_out [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}$core -max $pixel_ready_budget [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max $pixel_out_budget $pixel_out
set_output_delay {*}$core -min 0 $pixel_out

# Configuration ring (south)
set ring_in [get_ports {ring_data_in[*] ring_shift ring_commit}]
set_input_delay {*}$ring -max $ring_budget $ring_in
set_input_delay {*}$ring -min $ring_hold_margin $ring_in
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_data_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_data_out[*]}]

# Scan (south)
# Chains 0 to 10 are stitched through the clk registers and chains 11 to 15
# through the ring_clk registers, so each port is timed against its chain's
# clock.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                          scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_ring [get_ports {scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_ring_out [get_ports {scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max $scan_budget $scan_core
set_input_delay {*}$core -min 0 $scan_core
set_output_delay {*}$core -max $scan_budget $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max $ring_budget $scan_ring
set_input_delay {*}$ring -min $ring_hold_margin $scan_ring
set_output_delay {*}$ring -max $ring_budget $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# Scan enable (south)
# scan_en reaches the registers and clock gates of both clocks, so it carries
# an input delay on each, and each load is timed against its own clock. In
# shift both clocks come from the tester, which moves scan_en between their
# edges, so the arrival on one clock at the other clock's loads is no
# crossing and is bounded by the shift period (below).
# A flow session reads the constraints again once the tree stands. The first
# reading's ring_clk delay is then removed, or it would stay beside the new one.
set scan_enable [get_ports scan_en]
if {[info exists ::scan_enable_read]} {
    unset_input_delay -clock ring_clk $scan_enable
}
set ::scan_enable_read 1
set_input_delay {*}$core -max $scan_budget $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$ring -max $ring_budget -add_delay $scan_enable
set_input_delay {*}$ring -min $ring_hold_margin -add_delay $scan_enable

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The crossings are the commit request and
# its acknowledge through sync_cell, the status bits through sync_cell, and the
# update register that the core loads only after the synchronized request.
# Each is bounded to one functional core period, so the update word settles
# before the request leaves its synchronizer. In shift both clocks come from
# the tester at 100 MHz and nothing functional crosses, so the bound is the
# shift period, which also holds scan_en's arrival on one clock at the other
# clock's loads. Hold between unrelated clocks has no meaning and is cut.
set crossing_bound [expr {$mode eq "shift" ? $shift_period : $func_period}]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The flow times scan_en at the functional period, where the crossing bound
# would hold its arrival on one clock at the other clock's loads to 943 ps.
# Its paths are bounded by the shift period there, as in shift.
if {$mode eq "flow"} {
    set_max_delay -ignore_clock_latency -from $scan_enable -to [get_clocks ring_clk] $shift_period
    set_max_delay -ignore_clock_latency -from $scan_enable -to [get_clocks clk] $shift_period
}

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n reach only the asynchronous clears of their reset_sync,
# which releases them in step with its clock. Their skew to that register pair
# is bounded to one period of the clock it serves, and hold is cut because the
# release is resynchronized.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $func_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
