// DSC-profile stream decoder with demura and overdrive for one eye.
module arbutus_dsc (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // STREAM
  input  logic          strm_valid,
  output logic          strm_ready,
  input  logic [63:0]   strm_data,
  input  logic          strm_sof,

  // CALIBRATION READ
  output logic          cal_req_valid,
  input  logic          cal_req_ready,
  output logic [27:0]   cal_req_addr,
  input  logic          cal_rsp_valid,
  output logic          cal_rsp_ready,
  input  logic [127:0]  cal_rsp_data,

  // FRAME-STORE READ
  output logic          fs_rd_req_valid,
  input  logic          fs_rd_req_ready,
  output logic [27:0]   fs_rd_req_addr,
  input  logic          fs_rd_rsp_valid,
  output logic          fs_rd_rsp_ready,
  input  logic [63:0]   fs_rd_rsp_data,

  // FRAME-STORE WRITE
  output logic          fs_wr_valid,
  input  logic          fs_wr_ready,
  output logic [27:0]   fs_wr_addr,
  output logic [63:0]   fs_wr_data,

  // PIXELS
  output logic          pix_valid,
  input  logic          pix_ready,
  output logic [59:0]   pix_data,
  output logic          pix_sof,
  output logic          pix_eol,

  // CONFIGURATION RING
  input  logic [15:0]   ring_data_in,
  input  logic          ring_shift,
  input  logic          ring_commit,
  output logic [15:0]   ring_data_out,

  // SCAN
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,        // joined to the chains after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  assign scan_out = 16'd0;

  // RESETS
  // Each domain: the synchronizer, then two plain flops. The last flop is
  // the domain's synchronous reset.
  logic       core_reset_n_sync;
  logic [1:0] core_reset_pipe;
  logic       rst;
  logic       ring_reset_n_sync;
  logic [1:0] ring_reset_pipe;
  logic       ring_rst;

  reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_n_sync (core_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_pipe <= {core_reset_pipe[0], ~core_reset_n_sync};
  end

  assign rst = core_reset_pipe[1];

  reset_sync u_ring_reset (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .reset_n_sync (ring_reset_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_pipe <= {ring_reset_pipe[0], ~ring_reset_n_sync};
  end

  assign ring_rst = ring_reset_pipe[1];

  // CONFIGURATION
  logic             cfg_valid;
  logic             cfg_demura_en;
  logic             cfg_overdrive_en;
  logic [10:0]      cfg_slice_width;
  logic [11:0]      cfg_frame_height;
  logic [13:0]      cfg_rc_model_size;
  logic [195:0]     cfg_rc_threshold;
  logic [59:0]      cfg_rc_qp;
  logic [27:0]      cfg_cal_base;
  logic [27:0]      cfg_fs_base0;
  logic [27:0]      cfg_fs_base1;
  logic [1943:0]    cfg_od_table;
  logic             cfg_hold;
  logic             cfg_applied;
  logic             cfg_error;

  logic             frame_start;
  logic             frame_active;
  logic             boundary_open;
  logic [1:0]       dec_stream_error;
  logic [1:0]       rb_starved;

  config_ring u_config (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_data_in      (ring_data_in),
    .ring_shift        (ring_shift),
    .ring_commit       (ring_commit),
    .ring_data_out     (ring_data_out),
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .boundary_open     (boundary_open),
    .stream_error      ((|dec_stream_error) | (|rb_starved)),
    .frame_active      (frame_active),
    .cfg_valid         (cfg_valid),
    .cfg_demura_en     (cfg_demura_en),
    .cfg_overdrive_en  (cfg_overdrive_en),
    .cfg_slice_width   (cfg_slice_width),
    .cfg_frame_height  (cfg_frame_height),
    .cfg_rc_model_size (cfg_rc_model_size),
    .cfg_rc_threshold  (cfg_rc_threshold),
    .cfg_rc_qp         (cfg_rc_qp),
    .cfg_cal_base      (cfg_cal_base),
    .cfg_fs_base0      (cfg_fs_base0),
    .cfg_fs_base1      (cfg_fs_base1),
    .cfg_od_table      (cfg_od_table),
    .cfg_hold          (cfg_hold),
    .cfg_applied       (cfg_applied),
    .cfg_error         (cfg_error)
  );

  // STALL
  logic [7:0] stall_q;
  logic [1:0] dec_stall_req;
  logic       cal_stall_req;
  logic       prefetch_stall_req;
  logic       wb_stall_req;

  stall_control u_stall (
    .clk                (clk),
    .rst                (rst),
    .pix_ready          (pix_ready),
    .dec_stall_req      (dec_stall_req),
    .cal_stall_req      (cal_stall_req),
    .prefetch_stall_req (prefetch_stall_req),
    .wb_stall_req       (wb_stall_req),
    .stall_q            (stall_q)
  );

  // STREAM INGRESS AND RATE BUFFERS
  logic [1:0]  rb_wr_valid;
  logic [63:0] rb_wr_data;
  logic [8:0]  rb0_level;
  logic [8:0]  rb1_level;
  logic [1:0]  rb_empty;
  logic [1:0]  rb_starve;
  logic [1:0]  dec_frame_done;
  logic        out_frame_done;
  logic        wb_idle;

  stream_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .strm_valid     (strm_valid),
    .strm_ready     (strm_ready),
    .strm_data      (strm_data),
    .strm_sof       (strm_sof),
    .rb_wr_valid    (rb_wr_valid),
    .rb_wr_data     (rb_wr_data),
    .rb0_level      (rb0_level),
    .rb1_level      (rb1_level),
    .rb_empty       (rb_empty),
    .rb_starve      (rb_starve),
    .dec_frame_done (dec_frame_done),
    .dec_stall_req  (dec_stall_req),
    .stall          (stall_q[1:0]),
    .out_frame_done (out_frame_done),
    .wb_idle        (wb_idle),
    .cfg_valid      (cfg_valid),
    .cfg_hold       (cfg_hold),
    .frame_start    (frame_start),
    .frame_active   (frame_active),
    .boundary_open  (boundary_open)
  );

  logic        rb0_word_valid;
  logic [63:0] rb0_word_data;
  logic [1:0]  rb0_word_count;
  logic        rb0_word_pop;
  logic        rb1_word_valid;
  logic [63:0] rb1_word_data;
  logic [1:0]  rb1_word_count;
  logic        rb1_word_pop;

  rate_buffer u_rb0 (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .rb_wr_valid   (rb_wr_valid[0]),
    .rb_wr_data    (rb_wr_data),
    .rb_level      (rb0_level),
    .rb_empty      (rb_empty[0]),
    .rb_starve     (rb_starve[0]),
    .rb_starved    (rb_starved[0]),
    .rb_word_valid (rb0_word_valid),
    .rb_word_data  (rb0_word_data),
    .rb_word_count (rb0_word_count),
    .rb_word_pop   (rb0_word_pop)
  );

  rate_buffer u_rb1 (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .rb_wr_valid   (rb_wr_valid[1]),
    .rb_wr_data    (rb_wr_data),
    .rb_level      (rb1_level),
    .rb_empty      (rb_empty[1]),
    .rb_starve     (rb_starve[1]),
    .rb_starved    (rb_starved[1]),
    .rb_word_valid (rb1_word_valid),
    .rb_word_data  (rb1_word_data),
    .rb_word_count (rb1_word_count),
    .rb_word_pop   (rb1_word_pop)
  );

  // DECODER LANES
  // Both lanes run in lockstep, so lane 0 gives the shared position.
  logic        rec_valid0;
  logic [31:0] rec_pix0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] rec_x0;                  // the units below take the place in the tile
  logic [11:0] rec_y0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rec_sof0;
  logic        rec_eol0;
  logic        rec_eof0;
  logic        rec_load0;
  logic        rec_valid1;
  logic [31:0] rec_pix1;
  logic        rec_sof1;
  logic        rec_eol1;
  logic        rec_eof1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] rec_x1;
  logic [11:0] rec_y1;
  logic        rec_load1;
  /* verilator lint_on UNUSEDSIGNAL */

  slice_decoder u_dec0 (
    .clk               (clk),
    .rst               (rst),
    .stall             (stall_q[0]),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_slice_width   (cfg_slice_width),
    .cfg_frame_height  (cfg_frame_height),
    .cfg_rc_model_size (cfg_rc_model_size),
    .cfg_rc_threshold  (cfg_rc_threshold),
    .cfg_rc_qp         (cfg_rc_qp),
    .rb_word_valid     (rb0_word_valid),
    .rb_word_data      (rb0_word_data),
    .rb_word_count     (rb0_word_count),
    .rb_word_pop       (rb0_word_pop),
    .rec_valid         (rec_valid0),
    .rec_pix           (rec_pix0),
    .rec_x             (rec_x0),
    .rec_y             (rec_y0),
    .rec_sof           (rec_sof0),
    .rec_eol           (rec_eol0),
    .rec_eof           (rec_eof0),
    .rec_load          (rec_load0),
    .dec_frame_done    (dec_frame_done[0]),
    .dec_stream_error  (dec_stream_error[0]),
    .dec_stall_req     (dec_stall_req[0])
  );

  slice_decoder u_dec1 (
    .clk               (clk),
    .rst               (rst),
    .stall             (stall_q[1]),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_slice_width   (cfg_slice_width),
    .cfg_frame_height  (cfg_frame_height),
    .cfg_rc_model_size (cfg_rc_model_size),
    .cfg_rc_threshold  (cfg_rc_threshold),
    .cfg_rc_qp         (cfg_rc_qp),
    .rb_word_valid     (rb1_word_valid),
    .rb_word_data      (rb1_word_data),
    .rb_word_count     (rb1_word_count),
    .rb_word_pop       (rb1_word_pop),
    .rec_valid         (rec_valid1),
    .rec_pix           (rec_pix1),
    .rec_x             (rec_x1),
    .rec_y             (rec_y1),
    .rec_sof           (rec_sof1),
    .rec_eol           (rec_eol1),
    .rec_eof           (rec_eof1),
    .rec_load          (rec_load1),
    .dec_frame_done    (dec_frame_done[1]),
    .dec_stream_error  (dec_stream_error[1]),
    .dec_stall_req     (dec_stall_req[1])
  );

  // COLOUR CONVERSION
  logic        cc_valid0;
  logic [29:0] cc_rgb0;
  logic        cc_sof0;
  logic        cc_eol0;
  logic        cc_eof0;
  logic        cc_valid1;
  logic [29:0] cc_rgb1;
  logic        cc_sof1;
  logic        cc_eol1;
  logic        cc_eof1;

  color_convert u_cc0 (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall_q[2]),
    .scan_en   (scan_en),
    .rec_valid (rec_valid0),
    .rec_pix   (rec_pix0),
    .rec_sof   (rec_sof0),
    .rec_eol   (rec_eol0),
    .rec_eof   (rec_eof0),
    .cc_valid  (cc_valid0),
    .cc_rgb    (cc_rgb0),
    .cc_sof    (cc_sof0),
    .cc_eol    (cc_eol0),
    .cc_eof    (cc_eof0)
  );

  color_convert u_cc1 (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall_q[2]),
    .scan_en   (scan_en),
    .rec_valid (rec_valid1),
    .rec_pix   (rec_pix1),
    .rec_sof   (rec_sof1),
    .rec_eol   (rec_eol1),
    .rec_eof   (rec_eof1),
    .cc_valid  (cc_valid1),
    .cc_rgb    (cc_rgb1),
    .cc_sof    (cc_sof1),
    .cc_eol    (cc_eol1),
    .cc_eof    (cc_eof1)
  );

  // CALIBRATION AND TILE WEIGHTS
  logic [251:0] corners0;
  logic [251:0] corners1;
  logic [2:0]   fx;
  logic [2:0]   fy;

  cal_fetch u_cal (
    .clk              (clk),
    .rst              (rst),
    .stall            (stall_q[2]),
    .frame_start      (frame_start),
    .cfg_demura_en    (cfg_demura_en),
    .cfg_slice_width  (cfg_slice_width),
    .cfg_frame_height (cfg_frame_height),
    .cfg_cal_base     (cfg_cal_base),
    .rec_valid        (rec_valid0),
    .rec_x            (rec_x0[2:0]),
    .rec_eol          (rec_eol0),
    .rec_eof          (rec_eof0),
    .rec_load         (rec_load0),
    .cal_req_valid    (cal_req_valid),
    .cal_req_ready    (cal_req_ready),
    .cal_req_addr     (cal_req_addr),
    .cal_rsp_valid    (cal_rsp_valid),
    .cal_rsp_ready    (cal_rsp_ready),
    .cal_rsp_data     (cal_rsp_data),
    .cal_stall_req    (cal_stall_req),
    .corners0         (corners0),
    .corners1         (corners1)
  );

  tile_weights u_weights (
    .clk       (clk),
    .rec_valid (rec_valid0),
    .rec_x     (rec_x0[2:0]),
    .rec_y     (rec_y0[2:0]),
    .rec_eol   (rec_eol0),
    .rec_eof   (rec_eof0),
    .rec_load  (rec_load0),
    .fx        (fx),
    .fy        (fy)
  );

  // DEMURA
  logic        demura_pre_valid0;
  logic        demura_valid0;
  logic        demura_sof0;
  logic        demura_eol0;
  logic        demura_eof0;
  logic [29:0] demura_rgb0;
  logic [29:0] demura_rgb1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        demura_pre_valid1;
  logic        demura_valid1;
  logic        demura_sof1;
  logic        demura_eol1;
  logic        demura_eof1;
  /* verilator lint_on UNUSEDSIGNAL */

  demura u_demura0 (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall_q[3]),
    .scan_en       (scan_en),
    .cfg_demura_en (cfg_demura_en),
    .fx            (fx),
    .fy            (fy),
    .corners       (corners0),
    .cc_valid      (cc_valid0),
    .cc_rgb        (cc_rgb0),
    .cc_sof        (cc_sof0),
    .cc_eol        (cc_eol0),
    .cc_eof        (cc_eof0),
    .pre_valid     (demura_pre_valid0),
    .out_valid     (demura_valid0),
    .out_sof       (demura_sof0),
    .out_eol       (demura_eol0),
    .out_eof       (demura_eof0),
    .out_rgb       (demura_rgb0)
  );

  demura u_demura1 (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall_q[4]),
    .scan_en       (scan_en),
    .cfg_demura_en (cfg_demura_en),
    .fx            (fx),
    .fy            (fy),
    .corners       (corners1),
    .cc_valid      (cc_valid1),
    .cc_rgb        (cc_rgb1),
    .cc_sof        (cc_sof1),
    .cc_eol        (cc_eol1),
    .cc_eof        (cc_eof1),
    .pre_valid     (demura_pre_valid1),
    .out_valid     (demura_valid1),
    .out_sof       (demura_sof1),
    .out_eol       (demura_eol1),
    .out_eof       (demura_eof1),
    .out_rgb       (demura_rgb1)
  );

  // FRAME STORE
  logic        od_active;
  logic [27:0] read_base;
  logic [29:0] prev_rgb0;
  logic [29:0] prev_rgb1;

  frame_prefetch u_prefetch (
    .clk                (clk),
    .rst                (rst),
    .stall              (stall_q[5]),
    .frame_start        (frame_start),
    .od_active          (od_active),
    .read_base          (read_base),
    .cfg_slice_width    (cfg_slice_width),
    .cfg_frame_height   (cfg_frame_height),
    .pre_valid          (demura_pre_valid0),
    .cur_valid          (demura_valid0),
    .fs_rd_req_valid    (fs_rd_req_valid),
    .fs_rd_req_ready    (fs_rd_req_ready),
    .fs_rd_req_addr     (fs_rd_req_addr),
    .fs_rd_rsp_valid    (fs_rd_rsp_valid),
    .fs_rd_rsp_ready    (fs_rd_rsp_ready),
    .fs_rd_rsp_data     (fs_rd_rsp_data),
    .prefetch_stall_req (prefetch_stall_req),
    .prev_rgb0          (prev_rgb0),
    .prev_rgb1          (prev_rgb1)
  );

  frame_writeback u_writeback (
    .clk              (clk),
    .rst              (rst),
    .stall            (stall_q[6]),
    .frame_start      (frame_start),
    .cfg_overdrive_en (cfg_overdrive_en),
    .cfg_applied      (cfg_applied),
    .cfg_error        (cfg_error),
    .cfg_fs_base0     (cfg_fs_base0),
    .cfg_fs_base1     (cfg_fs_base1),
    .in_valid         (demura_valid0),
    .in_rgb0          (demura_rgb0),
    .in_rgb1          (demura_rgb1),
    .fs_wr_valid      (fs_wr_valid),
    .fs_wr_ready      (fs_wr_ready),
    .fs_wr_addr       (fs_wr_addr),
    .fs_wr_data       (fs_wr_data),
    .wb_stall_req     (wb_stall_req),
    .wb_idle          (wb_idle),
    .od_active        (od_active),
    .read_base        (read_base)
  );

  // OVERDRIVE
  logic        od_valid0;
  logic        od_sof0;
  logic        od_eol0;
  logic        od_eof0;
  logic [29:0] od_rgb0;
  logic [29:0] od_rgb1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        od_valid1;
  logic        od_sof1;
  logic        od_eol1;
  logic        od_eof1;
  /* verilator lint_on UNUSEDSIGNAL */

  overdrive u_od0 (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall_q[5]),
    .scan_en      (scan_en),
    .od_active    (od_active),
    .cfg_od_table (cfg_od_table),
    .in_valid     (demura_valid0),
    .in_sof       (demura_sof0),
    .in_eol       (demura_eol0),
    .in_eof       (demura_eof0),
    .in_rgb       (demura_rgb0),
    .prev_rgb     (prev_rgb0),
    .out_valid    (od_valid0),
    .out_sof      (od_sof0),
    .out_eol      (od_eol0),
    .out_eof      (od_eof0),
    .out_rgb      (od_rgb0)
  );

  overdrive u_od1 (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall_q[6]),
    .scan_en      (scan_en),
    .od_active    (od_active),
    .cfg_od_table (cfg_od_table),
    .in_valid     (demura_valid1),
    .in_sof       (demura_sof1),
    .in_eol       (demura_eol1),
    .in_eof       (demura_eof1),
    .in_rgb       (demura_rgb1),
    .prev_rgb     (prev_rgb1),
    .out_valid    (od_valid1),
    .out_sof      (od_sof1),
    .out_eol      (od_eol1),
    .out_eof      (od_eof1),
    .out_rgb      (od_rgb1)
  );

  // PIXEL OUTPUT
  pixel_output u_output (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall_q[7]),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .pix_ready      (pix_ready),
    .in_valid       (od_valid0),
    .in_sof         (od_sof0),
    .in_eol         (od_eol0),
    .in_eof         (od_eof0),
    .in_rgb0        (od_rgb0),
    .in_rgb1        (od_rgb1),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .out_frame_done (out_frame_done)
  );

endmodule
