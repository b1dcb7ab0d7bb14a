// Unit testbench of stream_ingress with both rate buffers and two lane models.
module stream_ingress_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        strm_valid = 1'b0;
  logic        strm_ready;
  logic [63:0] strm_data = '0;
  logic        strm_sof = 1'b0;

  logic [1:0]  rb_wr_valid;
  logic [63:0] rb_wr_data;
  logic [8:0]  rb_level [2];
  logic [1:0]  rb_empty;
  logic [1:0]  rb_starve;
  logic [1:0]  rb_starved;
  logic [1:0]  rb_word_valid;
  logic [63:0] rb_word_data [2];
  logic [1:0]  rb_word_count [2];
  logic [1:0]  rb_word_pop;

  logic [1:0]  dec_frame_done = 2'b00;
  logic        out_frame_done = 1'b0;
  logic        wb_idle = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_hold = 1'b0;
  logic        frame_start;
  logic        frame_active;
  logic        boundary_open;

  stream_ingress dut (
    .clk            (clk),
    .rst            (rst),
    .strm_valid     (strm_valid),
    .strm_ready     (strm_ready),
    .strm_data      (strm_data),
    .strm_sof       (strm_sof),
    .rb_wr_valid    (rb_wr_valid),
    .rb_wr_data     (rb_wr_data),
    .rb0_level      (rb_level[0]),
    .rb1_level      (rb_level[1]),
    .rb_empty       (rb_empty),
    .rb_starve      (rb_starve),
    .dec_frame_done (dec_frame_done),
    .dec_stall_req  (dec_stall_req),
    .stall          (stall),
    .out_frame_done (out_frame_done),
    .wb_idle        (wb_idle),
    .cfg_valid      (cfg_valid),
    .cfg_hold       (cfg_hold),
    .frame_start    (frame_start),
    .frame_active   (frame_active),
    .boundary_open  (boundary_open)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_rb
    rate_buffer u_rb (
      .clk           (clk),
      .rst           (rst),
      .frame_start   (frame_start),
      .rb_wr_valid   (rb_wr_valid[lane]),
      .rb_wr_data    (rb_wr_data),
      .rb_level      (rb_level[lane]),
      .rb_empty      (rb_empty[lane]),
      .rb_starve     (rb_starve[lane]),
      .rb_starved    (rb_starved[lane]),
      .rb_word_valid (rb_word_valid[lane]),
      .rb_word_data  (rb_word_data[lane]),
      .rb_word_count (rb_word_count[lane]),
      .rb_word_pop   (rb_word_pop[lane])
    );
  end

  always #5 clk = ~clk;

  // STREAM SOURCE
  // A word is {frame, index, marker}; index 2j goes to lane 0 and 2j+1 to lane 1.
  logic [63:0] source_data [$];
  logic        source_sof [$];
  int          valid_percent = 100;

  function automatic logic [63:0] word_of(input int frame, input int index);
    return {16'(frame), 16'(index), 32'h5eed_0000 | 32'(index)};
  endfunction

  task automatic add_junk(input int count, input int frame);
    for (int index = 0; index < count; index++) begin
      source_data.push_back(word_of(frame, 16'hff00 + index));
      source_sof.push_back(1'b0);
    end
  endtask

  task automatic add_frame(input int frame, input int words_per_lane);
    for (int index = 0; index < 2 * words_per_lane; index++) begin
      source_data.push_back(word_of(frame, index));
      source_sof.push_back(index == 0);
    end
  endtask

  always @(negedge clk) begin
    if (source_data.size() > 0 && $urandom_range(99) < valid_percent) begin
      strm_valid = 1'b1;
      strm_data = source_data[0];
      strm_sof = source_sof[0];
    end else begin
      strm_valid = 1'b0;
      strm_data = 64'hx;
      strm_sof = 1'bx;
    end
  end

  int accepted_after_done = 0;

  always @(posedge clk) begin
    if (strm_valid && strm_ready) begin
      void'(source_data.pop_front());
      void'(source_sof.pop_front());
      if (!decoding && output_delay > 0) begin
        accepted_after_done++;
      end
    end
  end

  // LANE MODELS
  // Both lanes step together. A lane that wants a word and finds none stalls
  // both, as the pipeline does.
  int   need [2];
  int   taken [2];
  int   zeros_taken [2];
  int   real_taken [2];
  int   current_frame = -1;
  int   drift_steps = 0;
  int   go_percent = 100;
  int   errors = 0;
  int   cycle = 0;
  int   frames_started = 0;
  int   frames_done = 0;
  int   starved_pulses [2];
  logic [1:0] wants;
  logic [1:0] dec_stall_req = 2'b00;
  logic [1:0] stall = 2'b00;                // registered, as in the pipeline
  logic       advance;
  int   output_delay = 0;
  logic decoding = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors < 12) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    for (int lane = 0; lane < 2; lane++) begin
      wants[lane] = decoding && !dec_frame_done[lane] && taken[lane] < need[lane];
    end
    // drift: lane 1 waits while lane 0 runs ahead
    if (drift_steps > 0 && taken[0] < drift_steps && taken[0] < need[0]) begin
      wants[1] = 1'b0;
    end
    advance = !rst && $urandom_range(99) < go_percent
              && !(wants[0] && !rb_word_valid[0]) && !(wants[1] && !rb_word_valid[1]);
    rb_word_pop = advance ? wants : 2'b00;
    dec_stall_req = wants & ~rb_word_valid;
  end

  // Both lanes share one stall, which the pipeline registers from their
  // requests.
  always @(posedge clk) begin
    stall <= rst ? 2'b00 : {2{|dec_stall_req}};
  end

  always @(posedge clk) begin
    if (rst) begin
      decoding <= 1'b0;
      dec_frame_done <= 2'b00;
      out_frame_done <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rb_starved[lane]) begin
          starved_pulses[lane]++;
        end
        if (rb_word_pop[lane]) begin
          check_word(lane, rb_word_data[lane]);
          taken[lane]++;
          if (taken[lane] == need[lane]) begin
            dec_frame_done[lane] <= 1'b1;
          end
        end
      end
      if (decoding && &dec_frame_done) begin
        decoding <= 1'b0;
        output_delay = 20 + $urandom_range(40);
        frames_done++;
      end
      if (!decoding && output_delay > 0) begin
        output_delay--;
        if (output_delay == 0) begin
          out_frame_done <= 1'b1;
        end
      end
      if (frame_start) begin
        check_start();
        decoding <= 1'b1;
        dec_frame_done <= 2'b00;
        out_frame_done <= 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
          taken[lane] = 0;
          real_taken[lane] = 0;
        end
        current_frame = int'(rb_wr_data[63:48]);
        frames_started++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (rb_level[lane] > 9'd256) begin
          fail($sformatf("RB%0d holds %0d words", lane, rb_level[lane]));
        end
      end
    end
  end

  task automatic check_word(input int lane, input logic [63:0] data);
    if (data == 64'd0) begin
      zeros_taken[lane]++;
    end else if (data != word_of(current_frame, 2 * real_taken[lane] + lane)) begin
      fail($sformatf("lane %0d took %h, expected %h", lane, data, word_of(current_frame, 2 * real_taken[lane] + lane)));
      real_taken[lane]++;
    end else begin
      real_taken[lane]++;
    end
  endtask

  logic first_frame = 1'b1;

  // The start is decided in the cycle before frame_start.
  logic start_allowed = 1'b0;

  always @(posedge clk) begin
    start_allowed <= cfg_valid && !cfg_hold && wb_idle && (first_frame || out_frame_done);
  end

  task automatic check_start();
    if (!start_allowed) begin
      fail("frame start without a configuration, while held, before write-back is idle or before the output is done");
    end
    if (!rb_wr_valid[0] || rb_wr_data[31:0] != 32'h5eed_0000) begin
      fail("frame start without the first word of a frame");
    end
    first_frame = 1'b0;
  endtask

  // Handshake outputs are low while the reset lasts.
  always @(posedge clk) begin
    if (rst && strm_ready) begin
      fail("strm_ready high in reset");
    end
  end

  // SCENARIOS
  task automatic wait_frames(input int count);
    int target = frames_done + count;
    int limit = cycle + 200000;
    while (frames_done < target && cycle < limit) begin
      @(posedge clk);
    end
    if (frames_done < target) begin
      fail("frames did not finish");
    end
  endtask

  task automatic set_need(input int lane0, input int lane1);
    need[0] = lane0;
    need[1] = lane1;
  endtask

  int zeros_before;

  initial begin
    zeros_taken[0] = 0;
    zeros_taken[1] = 0;
    starved_pulses[0] = 0;
    starved_pulses[1] = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // words before the first start of frame are dropped, and the first
    // frame waits for a configuration
    add_junk(5, 99);
    add_frame(1, 600);
    set_need(600, 600);
    repeat (100) @(posedge clk);
    if (frames_started != 0) begin
      fail("frame started without a configuration");
    end
    if (!boundary_open) begin
      fail("boundary not open while a first word waits");
    end
    cfg_valid = 1'b1;
    wait_frames(1);

    // a held configuration delays the next frame
    cfg_hold = 1'b1;
    add_frame(2, 600);
    repeat (2000) @(posedge clk);
    if (frames_started != 1) begin
      fail("frame started while the configuration was held");
    end
    cfg_hold = 1'b0;
    wait_frames(1);

    // backpressure on both sides
    valid_percent = 40;
    go_percent = 70;
    add_frame(3, 700);
    set_need(700, 700);
    wait_frames(1);
    valid_percent = 100;
    go_percent = 30;
    add_frame(4, 700);
    wait_frames(1);
    go_percent = 100;

    // a long frame: words after both lanes are done are dropped
    add_frame(5, 900);
    set_need(480, 480);
    wait_frames(1);
    accepted_after_done = 0;
    wait (out_frame_done);
    if (accepted_after_done < 10) begin
      fail("words after the end of decoding were not taken");
    end

    // a short frame: the lanes need more words than come, so the next first
    // word waits and both lanes get zero words
    zeros_before = zeros_taken[0] + zeros_taken[1];
    add_frame(6, 400);
    set_need(420, 420);
    add_frame(7, 300);
    wait_frames(1);
    if (zeros_taken[0] + zeros_taken[1] == zeros_before) begin
      fail("no zero words for a short frame");
    end
    set_need(300, 300);
    wait_frames(1);

    // lane 0 runs 400 words ahead: RB1 fills, RB0 empties and is starved
    zeros_before = zeros_taken[0];
    drift_steps = 400;
    add_frame(8, 700);
    set_need(700, 700);
    wait_frames(1);
    drift_steps = 0;
    if (zeros_taken[0] == zeros_before) begin
      fail("no zero words for the lane that ran dry against a full buffer");
    end

    // write-back busy at the boundary
    zeros_before = zeros_taken[0] + zeros_taken[1];
    add_frame(9, 600);
    set_need(600, 600);
    wb_idle = 1'b0;
    repeat (3000) @(posedge clk);
    wb_idle = 1'b1;
    wait_frames(1);

    // core reset in mid-frame, then the rest of that frame is dropped
    add_frame(10, 600);
    repeat (500) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    first_frame = 1'b1;
    add_frame(11, 600);
    wait_frames(1);
    if (zeros_taken[0] + zeros_taken[1] != zeros_before) begin
      fail("zero words in a frame that had all its words");
    end

    repeat (200) @(posedge clk);
    if (starved_pulses[0] < zeros_taken[0] || starved_pulses[1] < zeros_taken[1]) begin
      fail("a zero word was taken without a starved pulse");
    end
    $display("frames %0d started, %0d done, zero words %0d and %0d, %0d errors",
             frames_started, frames_done, zeros_taken[0], zeros_taken[1], errors);
    if (errors == 0 && frames_done == 10) begin
      $display("PASS stream_ingress_tb");
    end else begin
      $display("FAIL stream_ingress_tb");
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL stream_ingress_tb: watchdog");
    $finish;
  end

endmodule
