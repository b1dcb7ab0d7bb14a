// Decoder lane of one slice, from the rate-buffer word stream to the reconstructed pixel register.
module slice_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [10:0]  cfg_slice_width,
  input  logic [11:0]  cfg_frame_height,
  input  logic [13:0]  cfg_rc_model_size,
  input  logic [195:0] cfg_rc_threshold,
  input  logic [59:0]  cfg_rc_qp,
  input  logic         rb_word_valid,
  input  logic [63:0]  rb_word_data,
  input  logic [1:0]   rb_word_count,
  output logic         rb_word_pop,
  output logic         rec_valid,
  output logic [31:0]  rec_pix,
  output logic [10:0]  rec_x,
  output logic [11:0]  rec_y,
  output logic         rec_sof,
  output logic         rec_eol,
  output logic         rec_eof,
  output logic         rec_load,
  output logic         dec_frame_done,
  output logic         dec_stream_error,
  output logic         dec_stall_req
);

  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // FRAME GEOMETRY
  // Values derived from the configuration are registered, so that no path
  // runs from the configuration through an adder. They settle in the cycle
  // after frame_start, which is always stalled.
  logic [10:0] group_x_last;                // W - 3
  logic [10:0] pixel_x_last;                // W - 1
  logic [11:0] line_last;                   // H - 1
  logic [13:0] fullness_limit;              // rc_model_size - 136
  logic [14:0] fullness_ceiling;            // rc_model_size + 24

  always_ff @(posedge clk) begin
    group_x_last <= cfg_slice_width - 11'd3;
    pixel_x_last <= cfg_slice_width - 11'd1;
    line_last <= cfg_frame_height - 12'd1;
    fullness_limit <= cfg_rc_model_size - 14'd136;
    fullness_ceiling <= {1'b0, cfg_rc_model_size} + 15'd24;
  end

  // FRAME CONTROL
  // FILL loads the three funnels, RUN decodes one group every three cycles and
  // TAIL lets the last group's pixels through.
  typedef enum logic [1:0] {
    IDLE,
    FILL,
    RUN,
    TAIL
  } mode_t;

  mode_t       mode;
  logic [1:0]  phase;
  logic        last_group;
  logic        filling;
  logic        running;
  logic        tail;
  logic        decode;
  logic        update;
  logic        advance;

  assign filling = mode == FILL;
  assign running = mode == RUN;
  assign tail = mode == TAIL;
  assign decode = running & (phase == 2'd0);
  assign update = running & (phase == 2'd1);
  assign advance = running & (phase == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
    end else if (frame_start) begin
      mode <= FILL;
    end else if (!stall) begin
      if (filling) begin
        mode <= RUN;
      end else if (advance && last_group) begin
        mode <= TAIL;
      end else if (tail && phase == 2'd2) begin
        mode <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      dec_frame_done <= 1'b0;
    end else if (!stall && advance && last_group) begin
      dec_frame_done <= 1'b1;
    end
  end

  // GROUP POSITION
  logic [10:0] group_x;                     // first pixel of the group
  logic [11:0] group_y;
  logic [10:0] next_x;
  logic [11:0] next_y;
  logic        residual_valid;              // the residual registers hold a group

  always_comb begin
    if (group_x == group_x_last) begin
      next_x = 11'd0;
      next_y = group_y + 12'd1;
    end else begin
      next_x = group_x + 11'd3;
      next_y = group_y;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (filling) begin
      phase <= 2'd0;
      group_x <= 11'd0;
      group_y <= 12'd0;
      last_group <= 1'b0;
      residual_valid <= 1'b0;
    end else if (running || tail) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (advance) begin
        group_x <= next_x;
        group_y <= next_y;
        last_group <= (next_x == group_x_last) && (next_y == line_last);
        residual_valid <= 1'b1;
      end
    end
  end

  // DEMULTIPLEXER
  logic [2:0][44:0] funnel_top;
  logic [2:0][5:0]  unit_len;
  logic [2:0]       escape;
  logic             pad;
  logic             pad_possible;
  logic [3:0]       qp;
  logic [3:0]       qp_prev;

  substream_demux u_demux (
    .clk           (clk),
    .pipe_clk      (pipe_clk),
    .rst           (rst),
    .stall         (stall),
    .frame_start   (frame_start),
    .rb_word_valid (rb_word_valid),
    .rb_word_data  (rb_word_data),
    .rb_word_count (rb_word_count),
    .rb_word_pop   (rb_word_pop),
    .active        (filling | running),
    .fill          (filling),
    .group_p1      (update & ~last_group),
    .group_p2      (advance & ~last_group),
    .pad           (pad),
    .pad_possible  (pad_possible),
    .unit_len      (unit_len),
    .funnel_top    (funnel_top),
    .stall_req     (dec_stall_req)
  );

  // ENTROPY DECODE
  logic [2:0][2:0][10:0] residual;          // [substream][pixel]

  for (genvar s = 0; s < 3; s++) begin : g_substream
    slice_decoder_entropy u_entropy (
      .pipe_clk (pipe_clk),
      .fill     (filling),
      .decode   (decode),
      .extract  (advance),
      .top      (funnel_top[s]),
      .qp       (qp),
      .qp_prev  (qp_prev),
      .unit_len (unit_len[s]),
      .escape   (escape[s]),
      .residual (residual[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_stream_error <= 1'b0;
    end else begin
      dec_stream_error <= update & ~stall & (|escape);
    end
  end

  // RATE CONTROL
  slice_decoder_rate u_rate (
    .pipe_clk          (pipe_clk),
    .fill              (filling),
    .update            (update),
    .advance           (advance),
    .unit_len          (unit_len),
    .cfg_rc_model_size (cfg_rc_model_size),
    .fullness_ceiling  (fullness_ceiling),
    .fullness_limit    (fullness_limit),
    .cfg_rc_threshold  (cfg_rc_threshold),
    .cfg_rc_qp         (cfg_rc_qp),
    .pad               (pad),
    .pad_possible      (pad_possible),
    .qp                (qp),
    .qp_prev           (qp_prev)
  );

  // DEQUANTIZE STAGE
  // The pixels of a group pass one a cycle while the next group is decoded,
  // pixel i in phase i. qp_prev is then the qp of their group.
  logic        dequant;
  logic [10:0] dq_x;
  logic [11:0] dq_y;
  logic        dq_eol;

  assign dequant = (running & residual_valid) | tail;
  assign dq_eol = dq_x == pixel_x_last;

  always_ff @(posedge pipe_clk) begin
    if (filling) begin
      dq_x <= 11'd0;
      dq_y <= 12'd0;
    end else if (dequant) begin
      if (dq_eol) begin
        dq_x <= 11'd0;
        dq_y <= dq_y + 12'd1;
      end else begin
        dq_x <= dq_x + 11'd1;
      end
    end
  end

  logic [2:0][10:0] dq_residual;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      case (phase)
        2'd0:    dq_residual[s] = residual[s][0];
        2'd1:    dq_residual[s] = residual[s][1];
        default: dq_residual[s] = residual[s][2];
      endcase
    end
  end

  // PREPARE STAGE
  logic        prepare;
  logic [10:0] pre_x;
  logic [11:0] pre_y;
  logic        pre_first_line;
  logic        pre_first_column;
  logic        pre_eol;
  logic        pre_eof;

  always_ff @(posedge pipe_clk) begin
    if (dequant) begin
      pre_x <= dq_x;
      pre_y <= dq_y;
      pre_first_line <= dq_y == 12'd0;
      pre_first_column <= dq_x == 11'd0;
      pre_eol <= dq_eol;
      pre_eof <= dq_eol && (dq_y == line_last);
    end
  end

  // LINE BUFFER
  logic [31:0]  above;
  logic [31:0]  above_left;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic         recon_valid;
  logic [10:0]  recon_x;

  slice_decoder_line u_line (
    .clk             (clk),
    .pipe_clk        (pipe_clk),
    .rst             (rst),
    .stall           (stall),
    .frame_start     (frame_start),
    .active          (mode != IDLE),
    .line_words      (cfg_slice_width[10:3]),
    .prepare         (prepare),
    .pre_column      (pre_x[2:0]),
    .pre_below       (~pre_first_line),
    .recon           (recon_valid),
    .recon_x         (recon_x),
    .rec_valid       (rec_valid),
    .rec_column      (rec_x[2:0]),
    .rec_pix         (rec_pix),
    .above           (above),
    .above_left      (above_left),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata)
  );

  sram_256x256 u_line_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // RECONSTRUCTION
  // Pixel packing is {Y[9:0], Co[10:0], Cg[10:0]}.
  logic [31:0] rec_next;

  slice_decoder_recon #(.WIDTH(10)) u_recon_y (
    .pipe_clk     (pipe_clk),
    .dequant      (dequant),
    .prepare      (prepare),
    .residual     (dq_residual[0]),
    .qlevel       ({1'b0, qp_prev}),
    .first_line   (pre_first_line),
    .first_column (pre_first_column),
    .above        (above[31:22]),
    .above_left   (above_left[31:22]),
    .left         (rec_pix[31:22]),
    .value        (rec_next[31:22])
  );

  slice_decoder_recon #(.WIDTH(11)) u_recon_co (
    .pipe_clk     (pipe_clk),
    .dequant      (dequant),
    .prepare      (prepare),
    .residual     (dq_residual[1]),
    .qlevel       ({1'b0, qp_prev} + 5'd1),
    .first_line   (pre_first_line),
    .first_column (pre_first_column),
    .above        (above[21:11]),
    .above_left   (above_left[21:11]),
    .left         (rec_pix[21:11]),
    .value        (rec_next[21:11])
  );

  slice_decoder_recon #(.WIDTH(11)) u_recon_cg (
    .pipe_clk     (pipe_clk),
    .dequant      (dequant),
    .prepare      (prepare),
    .residual     (dq_residual[2]),
    .qlevel       ({1'b0, qp_prev} + 5'd1),
    .first_line   (pre_first_line),
    .first_column (pre_first_column),
    .above        (above[10:0]),
    .above_left   (above_left[10:0]),
    .left         (rec_pix[10:0]),
    .value        (rec_next[10:0])
  );

  // STAGE 0
  // The valid bits run on the free clock, so that a reset clears them even
  // while the pipeline is stalled.
  logic [11:0] recon_y;
  logic        recon_sof;
  logic        recon_eol;
  logic        recon_eof;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare <= 1'b0;
      recon_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else if (!stall) begin
      prepare <= dequant;
      recon_valid <= prepare;
      rec_valid <= recon_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (prepare) begin
      recon_x <= pre_x;
      recon_y <= pre_y;
      recon_sof <= pre_first_line & pre_first_column;
      recon_eol <= pre_eol;
      recon_eof <= pre_eof;
    end
    if (recon_valid) begin
      rec_pix <= rec_next;
      rec_x <= recon_x;
      rec_y <= recon_y;
      rec_sof <= recon_sof;
      rec_eol <= recon_eol;
      rec_eof <= recon_eof;
    end
  end

  assign rec_load = recon_valid & ~stall;

endmodule
