// Unit bench of the two decoder lanes and their colour conversion against the reference model.
`timescale 1ns / 1ps

module slice_decoder_tb;

  localparam int MAX_WORDS = 65536;
  localparam int MAX_PIXELS = 262144;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // SETTINGS
  string case_dir;
  int    seed = 1;
  int    stall_pct = 0;                   // random outside stall, percent of cycles
  int    arrive_pct = 100;                // chance that a word reaches the read-ahead
  int    reset_at = -1;                   // cycles into frame 0 at which a core reset cuts it
  int    errors = 0;

  // CONFIGURATION
  logic [31:0]  config_word [37];
  logic [10:0]  cfg_slice_width = 11'd48;
  logic [11:0]  cfg_frame_height = 12'd8;
  logic [13:0]  cfg_rc_model_size = 14'd4096;
  logic [195:0] cfg_rc_threshold = '0;
  logic [59:0]  cfg_rc_qp = '0;
  int           frame_pixels;
  int           zero_fill;
  int           expected_errors [2];

  // STIMULUS AND REFERENCE
  logic [63:0] words0 [MAX_WORDS];
  logic [63:0] words1 [MAX_WORDS];
  logic [31:0] pix0 [MAX_PIXELS];
  logic [31:0] pix1 [MAX_PIXELS];
  logic [31:0] rgb0 [MAX_PIXELS];
  logic [31:0] rgb1 [MAX_PIXELS];
  int          word_total [2];

  function automatic logic [63:0] stream_word(input int lane, input int index);
    return lane == 0 ? words0[index] : words1[index];
  endfunction

  function automatic logic [31:0] expect_pix(input int lane, input int index);
    return lane == 0 ? pix0[index] : pix1[index];
  endfunction

  function automatic logic [29:0] expect_rgb(input int lane, input int index);
    return lane == 0 ? rgb0[index][29:0] : rgb1[index][29:0];
  endfunction

  // DUT
  logic        stall_q = 1'b0;
  logic        frame_start = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  rb_word_valid;
  logic [63:0] rb_word_data [2];
  logic [1:0]  rb_word_count [2];
  logic [1:0]  rb_word_pop;
  logic [1:0]  rec_valid;
  logic [31:0] rec_pix [2];
  logic [10:0] rec_x [2];
  logic [11:0] rec_y [2];
  logic [1:0]  rec_sof;
  logic [1:0]  rec_eol;
  logic [1:0]  rec_eof;
  logic [1:0]  rec_load;
  logic [1:0]  dec_frame_done;
  logic [1:0]  dec_stream_error;
  logic [1:0]  dec_stall_req;
  logic [1:0]  cc_valid;
  logic [29:0] cc_rgb [2];
  logic [1:0]  cc_sof;
  logic [1:0]  cc_eol;
  logic [1:0]  cc_eof;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    slice_decoder u_dec (
      .clk               (clk),
      .rst               (rst),
      .stall             (stall_q),
      .scan_en           (scan_en),
      .frame_start       (frame_start),
      .cfg_slice_width   (cfg_slice_width),
      .cfg_frame_height  (cfg_frame_height),
      .cfg_rc_model_size (cfg_rc_model_size),
      .cfg_rc_threshold  (cfg_rc_threshold),
      .cfg_rc_qp         (cfg_rc_qp),
      .rb_word_valid     (rb_word_valid[lane]),
      .rb_word_data      (rb_word_data[lane]),
      .rb_word_count     (rb_word_count[lane]),
      .rb_word_pop       (rb_word_pop[lane]),
      .rec_valid         (rec_valid[lane]),
      .rec_pix           (rec_pix[lane]),
      .rec_x             (rec_x[lane]),
      .rec_y             (rec_y[lane]),
      .rec_sof           (rec_sof[lane]),
      .rec_eol           (rec_eol[lane]),
      .rec_eof           (rec_eof[lane]),
      .rec_load          (rec_load[lane]),
      .dec_frame_done    (dec_frame_done[lane]),
      .dec_stream_error  (dec_stream_error[lane]),
      .dec_stall_req     (dec_stall_req[lane])
    );

    color_convert u_cc (
      .clk       (clk),
      .rst       (rst),
      .stall     (stall_q),
      .scan_en   (scan_en),
      .rec_valid (rec_valid[lane]),
      .rec_pix   (rec_pix[lane]),
      .rec_sof   (rec_sof[lane]),
      .rec_eol   (rec_eol[lane]),
      .rec_eof   (rec_eof[lane]),
      .cc_valid  (cc_valid[lane]),
      .cc_rgb    (cc_rgb[lane]),
      .cc_sof    (cc_sof[lane]),
      .cc_eol    (cc_eol[lane]),
      .cc_eof    (cc_eof[lane])
    );
  end

  // STALL
  // The registered stall: the lanes' requests plus random outside stalls in bursts.
  int outside_burst = 0;

  always @(posedge clk) begin
    if (outside_burst > 0) begin
      outside_burst <= outside_burst - 1;
    end else if ($urandom_range(99) < stall_pct) begin
      outside_burst <= $urandom_range(4);
    end
    stall_q <= (|dec_stall_req) | (outside_burst > 0);
  end

  // RATE-BUFFER READ-AHEAD
  logic [63:0] ahead [2][3];
  int          ahead_count [2];
  int          next_word [2];
  logic        feeding = 1'b0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rb
    assign rb_word_valid[lane] = ahead_count[lane] != 0;
    assign rb_word_data[lane] = ahead[lane][0];
    assign rb_word_count[lane] = 2'(ahead_count[lane]);
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      int count;
      logic [63:0] queue [3];
      count = ahead_count[lane];
      queue = ahead[lane];
      if (rb_word_pop[lane]) begin
        if (count == 0) begin
          $display("BENCH FAIL lane %0d popped an empty read-ahead", lane);
          errors++;
        end else begin
          queue[0] = queue[1];
          queue[1] = queue[2];
          count--;
        end
      end
      if (rst || frame_start) begin
        count = 0;
      end else if (feeding && count < 3 && $urandom_range(99) < arrive_pct) begin
        if (next_word[lane] < word_total[lane]) begin
          queue[count] = stream_word(lane, next_word[lane]);
          count++;
          next_word[lane] <= next_word[lane] + 1;
        end else if (zero_fill != 0) begin
          queue[count] = 64'd0;
          count++;
        end
      end
      ahead[lane] <= queue;
      ahead_count[lane] <= count;
    end
  end

  // PIXEL CHECKS
  // A pixel loaded at one edge is read back before the next.
  int   loads = 0;
  logic in_frame = 1'b0;
  int   error_pulses [2];
  logic rec_pending = 1'b0;
  int   rec_index;
  logic cc_pending = 1'b0;
  int   cc_index;
  int   cycles = 0;
  int   stalled = 0;

  task automatic compare_pixel(input int lane, input int index);
    int width;
    width = int'(cfg_slice_width);
    if (rec_pix[lane] !== expect_pix(lane, index)
        || int'(rec_x[lane]) != index % width || int'(rec_y[lane]) != index / width
        || rec_sof[lane] != (index == 0) || rec_eol[lane] != (index % width == width - 1)
        || rec_eof[lane] != (index == frame_pixels - 1) || !rec_valid[lane]) begin
      $display("BENCH FAIL lane %0d pixel %0d (x %0d, y %0d): got %h at (%0d, %0d) flags %b%b%b, expected %h",
               lane, index, index % width, index / width, rec_pix[lane], rec_x[lane],
               rec_y[lane], rec_sof[lane], rec_eol[lane], rec_eof[lane],
               expect_pix(lane, index));
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rec_pending) begin
      for (int lane = 0; lane < 2; lane++) begin
        compare_pixel(lane, rec_index);
      end
    end
    if (cc_pending) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (cc_rgb[lane] !== expect_rgb(lane, cc_index) || !cc_valid[lane]
            || cc_sof[lane] != (cc_index == 0) || cc_eof[lane] != (cc_index == frame_pixels - 1)
            || cc_eol[lane] != (cc_index % int'(cfg_slice_width) == int'(cfg_slice_width) - 1)) begin
          $display("BENCH FAIL lane %0d colour %0d: got %h, expected %h", lane, cc_index,
                   cc_rgb[lane], expect_rgb(lane, cc_index));
          errors++;
        end
      end
    end
    if (rst) begin
      rec_pending = 1'b0;
      cc_pending = 1'b0;
      loads = 0;
    end else begin
      cc_pending = !stall_q && rec_valid[0] && loads > 0;
      cc_index = loads - 1;
      rec_pending = rec_load[0];
      rec_index = loads;
    end

    // lockstep and no bubble inside a frame
    if (!rst && (rec_load[0] != rec_load[1] || rec_valid[0] != rec_valid[1])) begin
      $display("BENCH FAIL lanes out of step at cycle %0d", cycles);
      errors++;
    end
    if (!rst && ((rec_load[0] && stall_q)
                 || (!stall_q && !rec_load[0] && in_frame && loads > 0 && loads < frame_pixels))) begin
      $display("BENCH FAIL rec_load %b with stall %b after %0d pixels", rec_load[0], stall_q, loads);
      errors++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (dec_stream_error[lane]) begin
        error_pulses[lane]++;
      end
    end
    if (rec_load[0]) begin
      loads++;
    end
    cycles++;
    if (stall_q) begin
      stalled++;
    end
  end

  // FRAMES
  task automatic load_frame(input int index);
    string name;
    name = $sformatf("%s/f%0d_cfg.hex", case_dir, index);
    $readmemh(name, config_word);
    cfg_slice_width = 11'(config_word[0]);
    cfg_frame_height = 12'(config_word[1]);
    cfg_rc_model_size = 14'(config_word[2]);
    for (int k = 0; k < 14; k++) begin
      cfg_rc_threshold[14 * k +: 14] = 14'(config_word[3 + k]);
    end
    for (int k = 0; k < 15; k++) begin
      cfg_rc_qp[4 * k +: 4] = 4'(config_word[17 + k]);
    end
    word_total[0] = int'(config_word[32]);
    word_total[1] = int'(config_word[33]);
    zero_fill = int'(config_word[34]);
    expected_errors[0] = int'(config_word[35]);
    expected_errors[1] = int'(config_word[36]);
    frame_pixels = int'(config_word[0]) * int'(config_word[1]);
    $readmemh($sformatf("%s/f%0d_w0.hex", case_dir, index), words0, 0, word_total[0] - 1);
    $readmemh($sformatf("%s/f%0d_w1.hex", case_dir, index), words1, 0, word_total[1] - 1);
    $readmemh($sformatf("%s/f%0d_p0.hex", case_dir, index), pix0, 0, frame_pixels - 1);
    $readmemh($sformatf("%s/f%0d_p1.hex", case_dir, index), pix1, 0, frame_pixels - 1);
    $readmemh($sformatf("%s/f%0d_c0.hex", case_dir, index), rgb0, 0, frame_pixels - 1);
    $readmemh($sformatf("%s/f%0d_c1.hex", case_dir, index), rgb1, 0, frame_pixels - 1);
  endtask

  // Stimulus changes at the falling edge.
  task automatic start_frame();
    @(negedge clk);
    loads = 0;
    error_pulses[0] = 0;
    error_pulses[1] = 0;
    next_word[0] = 0;
    next_word[1] = 0;
    frame_start = 1'b1;
    in_frame = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    feeding = 1'b1;
    @(negedge clk);
    if (dec_frame_done != 2'b00) begin
      $display("BENCH FAIL dec_frame_done still high after frame_start");
      errors++;
    end
  endtask

  task automatic finish_frame(input int index);
    int start;
    start = cycles;
    while (loads < frame_pixels) begin
      @(negedge clk);
    end
    in_frame = 1'b0;
    repeat (40) @(negedge clk);
    if (dec_frame_done != 2'b11 || rec_valid != 2'b00 || cc_valid != 2'b00) begin
      $display("BENCH FAIL frame %0d not drained: done %b rec_valid %b", index, dec_frame_done,
               rec_valid);
      errors++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (error_pulses[lane] != expected_errors[lane]) begin
        $display("BENCH FAIL frame %0d lane %0d: %0d stream-error pulses, expected %0d", index,
                 lane, error_pulses[lane], expected_errors[lane]);
        errors++;
      end
    end
    $display("frame %0d: %0d pixels a lane in %0d cycles", index, frame_pixels, cycles - start);
  endtask

  int frames;
  logic [31:0] frame_count [1];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/unit/slice_decoder/vectors/mixed";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("arrive_pct=%d", arrive_pct));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($urandom(seed));
    $readmemh({case_dir, "/frames.hex"}, frame_count);
    frames = int'(frame_count[0]);

    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int index = 0; index < frames; index++) begin
      load_frame(index);
      start_frame();
      if (index == 0 && reset_at >= 0) begin
        repeat (reset_at) @(negedge clk);
        $display("core reset after %0d pixels, frame restarted", loads);
        rst = 1'b1;
        feeding = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);
        start_frame();
      end
      finish_frame(index);
      feeding = 1'b0;
    end

    $display("%0d cycles, %0d stalled", cycles, stalled);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
