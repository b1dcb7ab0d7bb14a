// Unit testbench of the correction chain, from stage 0 to the pixel port, against the reference model.
module correction_tb;

  localparam int MaxFrames = 16;
  localparam int MaxPixels = 65536;
  localparam int MaxBeats = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // SETTINGS
  string vectors;
  int    seed = 1;
  int    ready_percent = 90;            // pix_ready high
  int    decoder_percent = 5;           // decoder stall requests
  int    fabric_percent = 80;           // request ready and response offers
  int    write_percent = 85;            // fs_wr_ready high
  int    latency_min = 2;
  int    latency_span = 20;
  int    max_cycles = 2000000;

  // VECTORS
  int            frames;
  int            pixel_count;
  int            width = 48;
  int            cal_count;
  logic [115:0]  control [MaxFrames];
  logic [1943:0] table_bits [MaxFrames];
  logic [95:0]   counts [MaxFrames];
  logic [59:0]   pixels [MaxPixels];
  logic [59:0]   expected [MaxPixels];
  logic [91:0]   writes [MaxPixels];
  logic [27:0]   reads [MaxPixels];
  logic [155:0]  cal_lines [MaxBeats];
  logic [127:0]  cal_memory [logic [27:0]];
  logic [63:0]   frame_store [logic [27:0]];

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // CONFIGURATION AND FRAME CONTROL
  logic          frame_start = 1'b0;
  logic          cfg_demura_en = 1'b0;
  logic          cfg_overdrive_en = 1'b0;
  logic [10:0]   cfg_slice_width = 11'd48;
  logic [11:0]   cfg_frame_height = 12'd8;
  logic [27:0]   cfg_cal_base = '0;
  logic [27:0]   cfg_fs_base0 = '0;
  logic [27:0]   cfg_fs_base1 = '0;
  logic [1943:0] cfg_od_table = '0;
  logic          cfg_applied = 1'b0;
  logic          cfg_error = 1'b0;
  logic          scan_en = 1'b0;

  // STALL AND STAGE 0
  logic        stall;
  logic        pix_ready;
  logic        decoder_stall;
  logic        cal_stall_req;
  logic        prefetch_stall_req;
  logic        wb_stall_req;
  logic        source_on = 1'b0;
  int          loaded = 0;
  int          frame_pixels = 1;
  int          pixel_base = 0;
  logic        rec_valid;
  logic [10:0] rec_x;
  logic [11:0] rec_y;
  logic        rec_sof;
  logic        rec_eol;
  logic        rec_eof;
  logic [59:0] rec_pix;
  logic        rec_load;

  always @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= ~pix_ready | decoder_stall | cal_stall_req | prefetch_stall_req | wb_stall_req;
    end
    pix_ready <= ($urandom % 100) < ready_percent;
    decoder_stall <= ($urandom % 100) < decoder_percent;
  end

  assign rec_load = ~stall & source_on & (loaded < frame_pixels);

  always @(posedge clk) begin
    if (frame_start) begin
      loaded <= 0;
    end
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (!stall) begin
      rec_valid <= rec_load;
      if (rec_load) begin
        rec_x <= 11'(loaded % width);
        rec_y <= 12'(loaded / width);
        rec_sof <= loaded == 0;
        rec_eol <= loaded % width == width - 1;
        rec_eof <= loaded == frame_pixels - 1;
        rec_pix <= pixels[pixel_base + loaded];
        loaded <= loaded + 1;
      end
    end
  end

  // COLOUR CONVERSION STAND-IN (STAGE 1)
  logic        cc_valid;
  logic [29:0] cc_rgb0;
  logic [29:0] cc_rgb1;
  logic        cc_sof;
  logic        cc_eol;
  logic        cc_eof;

  always @(posedge clk) begin
    if (rst) begin
      cc_valid <= 1'b0;
    end else if (!stall) begin
      cc_valid <= rec_valid;
      cc_rgb0 <= rec_pix[29:0];
      cc_rgb1 <= rec_pix[59:30];
      cc_sof <= rec_sof;
      cc_eol <= rec_eol;
      cc_eof <= rec_eof;
    end
  end

  // DESIGN
  logic [2:0]   fx;
  logic [2:0]   fy;
  logic [251:0] corners0;
  logic [251:0] corners1;
  logic         cal_req_valid;
  logic         cal_req_ready;
  logic [27:0]  cal_req_addr;
  logic         cal_rsp_valid = 1'b0;
  logic         cal_rsp_ready;
  logic [127:0] cal_rsp_data;
  logic         fs_rd_req_valid;
  logic         fs_rd_req_ready;
  logic [27:0]  fs_rd_req_addr;
  logic         fs_rd_rsp_valid = 1'b0;
  logic         fs_rd_rsp_ready;
  logic [63:0]  fs_rd_rsp_data;
  logic         fs_wr_valid;
  logic         fs_wr_ready;
  logic [27:0]  fs_wr_addr;
  logic [63:0]  fs_wr_data;
  logic         wb_idle;
  logic         od_active;
  logic [27:0]  read_base;
  logic         pre_valid [2];
  logic         dm_valid [2];
  logic         dm_sof [2];
  logic         dm_eol [2];
  logic         dm_eof [2];
  logic [29:0]  dm_rgb [2];
  logic [29:0]  prev_rgb [2];
  logic         od_valid [2];
  logic         od_sof [2];
  logic         od_eol [2];
  logic         od_eof [2];
  logic [29:0]  od_rgb [2];
  logic         pix_valid;
  logic [59:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         out_frame_done;

  tile_weights u_weights (
    .clk       (clk),
    .rec_valid (rec_valid),
    .rec_x     (rec_x[2:0]),
    .rec_y     (rec_y[2:0]),
    .rec_eol   (rec_eol),
    .rec_eof   (rec_eof),
    .rec_load  (rec_load),
    .fx        (fx),
    .fy        (fy)
  );

  cal_fetch u_cal (
    .clk              (clk),
    .rst              (rst),
    .stall            (stall),
    .frame_start      (frame_start),
    .cfg_demura_en    (cfg_demura_en),
    .cfg_slice_width  (cfg_slice_width),
    .cfg_frame_height (cfg_frame_height),
    .cfg_cal_base     (cfg_cal_base),
    .rec_valid        (rec_valid),
    .rec_x            (rec_x[2:0]),
    .rec_eol          (rec_eol),
    .rec_eof          (rec_eof),
    .rec_load         (rec_load),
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

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    demura u_demura (
      .clk           (clk),
      .rst           (rst),
      .stall         (stall),
      .scan_en       (scan_en),
      .cfg_demura_en (cfg_demura_en),
      .fx            (fx),
      .fy            (fy),
      .corners       (lane == 0 ? corners0 : corners1),
      .cc_valid      (cc_valid),
      .cc_rgb        (lane == 0 ? cc_rgb0 : cc_rgb1),
      .cc_sof        (cc_sof),
      .cc_eol        (cc_eol),
      .cc_eof        (cc_eof),
      .pre_valid     (pre_valid[lane]),
      .out_valid     (dm_valid[lane]),
      .out_sof       (dm_sof[lane]),
      .out_eol       (dm_eol[lane]),
      .out_eof       (dm_eof[lane]),
      .out_rgb       (dm_rgb[lane])
    );

    overdrive u_overdrive (
      .clk          (clk),
      .rst          (rst),
      .stall        (stall),
      .scan_en      (scan_en),
      .od_active    (od_active),
      .cfg_od_table (cfg_od_table),
      .in_valid     (dm_valid[lane]),
      .in_sof       (dm_sof[lane]),
      .in_eol       (dm_eol[lane]),
      .in_eof       (dm_eof[lane]),
      .in_rgb       (dm_rgb[lane]),
      .prev_rgb     (prev_rgb[lane]),
      .out_valid    (od_valid[lane]),
      .out_sof      (od_sof[lane]),
      .out_eol      (od_eol[lane]),
      .out_eof      (od_eof[lane]),
      .out_rgb      (od_rgb[lane])
    );
  end

  frame_writeback u_writeback (
    .clk              (clk),
    .rst              (rst),
    .stall            (stall),
    .frame_start      (frame_start),
    .cfg_overdrive_en (cfg_overdrive_en),
    .cfg_applied      (cfg_applied),
    .cfg_error        (cfg_error),
    .cfg_fs_base0     (cfg_fs_base0),
    .cfg_fs_base1     (cfg_fs_base1),
    .in_valid         (dm_valid[0]),
    .in_rgb0          (dm_rgb[0]),
    .in_rgb1          (dm_rgb[1]),
    .fs_wr_valid      (fs_wr_valid),
    .fs_wr_ready      (fs_wr_ready),
    .fs_wr_addr       (fs_wr_addr),
    .fs_wr_data       (fs_wr_data),
    .wb_stall_req     (wb_stall_req),
    .wb_idle          (wb_idle),
    .od_active        (od_active),
    .read_base        (read_base)
  );

  frame_prefetch u_prefetch (
    .clk                (clk),
    .rst                (rst),
    .stall              (stall),
    .frame_start        (frame_start),
    .od_active          (od_active),
    .read_base          (read_base),
    .cfg_slice_width    (cfg_slice_width),
    .cfg_frame_height   (cfg_frame_height),
    .pre_valid          (pre_valid[0]),
    .cur_valid          (dm_valid[0]),
    .fs_rd_req_valid    (fs_rd_req_valid),
    .fs_rd_req_ready    (fs_rd_req_ready),
    .fs_rd_req_addr     (fs_rd_req_addr),
    .fs_rd_rsp_valid    (fs_rd_rsp_valid),
    .fs_rd_rsp_ready    (fs_rd_rsp_ready),
    .fs_rd_rsp_data     (fs_rd_rsp_data),
    .prefetch_stall_req (prefetch_stall_req),
    .prev_rgb0          (prev_rgb[0]),
    .prev_rgb1          (prev_rgb[1])
  );

  pixel_output u_output (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .pix_ready      (pix_ready),
    .in_valid       (od_valid[0]),
    .in_sof         (od_sof[0]),
    .in_eol         (od_eol[0]),
    .in_eof         (od_eof[0]),
    .in_rgb0        (od_rgb[0]),
    .in_rgb1        (od_rgb[1]),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .out_frame_done (out_frame_done)
  );

  // FRAME BOOKKEEPING
  int frame = 0;
  int cal_expected = 0;
  int cal_seen = 0;
  int read_first = 0;
  int read_expected = 0;
  int read_seen = 0;
  int write_first = 0;
  int write_expected = 0;
  int write_seen = 0;
  int out_seen = 0;
  int first_out = 0;
  int most_ahead = 0;
  int stall_cycles = 0;

  // CALIBRATION FABRIC
  logic [27:0] cal_queue [$];
  int          cal_due [$];
  int          cal_last_due = 0;

  always @(posedge clk) begin
    int due;
    cal_req_ready <= ($urandom % 100) < fabric_percent;
    if (rst) begin
      cal_queue.delete();
      cal_due.delete();
      cal_rsp_valid <= 1'b0;
    end else begin
      if (cal_req_valid && cal_req_ready) begin
        if (cal_req_addr !== cfg_cal_base + 28'(16 * cal_seen)) begin
          fail($sformatf("calibration address %h, beat %0d", cal_req_addr, cal_seen));
        end
        cal_seen++;
        due = cycle + latency_min + int'($urandom % (latency_span + 1));
        cal_last_due = due > cal_last_due ? due : cal_last_due;
        cal_queue.push_back(cal_req_addr);
        cal_due.push_back(cal_last_due);
      end
      if (cal_rsp_valid && cal_rsp_ready) begin
        void'(cal_queue.pop_front());
        void'(cal_due.pop_front());
        cal_rsp_valid <= 1'b0;
      end
      if ((!cal_rsp_valid || cal_rsp_ready) && cal_queue.size() > 0 && cal_due[0] <= cycle
          && ($urandom % 100) < fabric_percent) begin
        cal_rsp_valid <= 1'b1;
        cal_rsp_data <= cal_memory.exists(cal_queue[0]) ? cal_memory[cal_queue[0]] : 128'd0;
      end
    end
  end

  // FRAME-STORE READ FABRIC
  logic [27:0] read_queue [$];
  int          read_due [$];
  int          read_last_due = 0;

  always @(posedge clk) begin
    int due;
    fs_rd_req_ready <= ($urandom % 100) < fabric_percent;
    if (rst) begin
      read_queue.delete();
      read_due.delete();
      fs_rd_rsp_valid <= 1'b0;
    end else begin
      if (fs_rd_req_valid && fs_rd_req_ready) begin
        if (read_seen >= read_expected) begin
          fail($sformatf("unexpected frame-store read %h", fs_rd_req_addr));
        end else if (fs_rd_req_addr !== reads[read_first + read_seen]) begin
          fail($sformatf("frame-store read %h, expected %h", fs_rd_req_addr, reads[read_first + read_seen]));
        end
        read_seen++;
        due = cycle + latency_min + int'($urandom % (latency_span + 1));
        read_last_due = due > read_last_due ? due : read_last_due;
        read_queue.push_back(fs_rd_req_addr);
        read_due.push_back(read_last_due);
      end
      if (fs_rd_rsp_valid && fs_rd_rsp_ready) begin
        void'(read_queue.pop_front());
        void'(read_due.pop_front());
        fs_rd_rsp_valid <= 1'b0;
      end
      if ((!fs_rd_rsp_valid || fs_rd_rsp_ready) && read_queue.size() > 0 && read_due[0] <= cycle
          && ($urandom % 100) < fabric_percent) begin
        fs_rd_rsp_valid <= 1'b1;
        fs_rd_rsp_data <= frame_store.exists(read_queue[0]) ? frame_store[read_queue[0]] : 64'd0;
      end
    end
  end

  // FRAME-STORE WRITE FABRIC
  always @(posedge clk) begin
    fs_wr_ready <= ($urandom % 100) < write_percent;
    if (!rst && fs_wr_valid && fs_wr_ready) begin
      if (write_seen >= write_expected) begin
        fail($sformatf("unexpected frame-store write %h", fs_wr_addr));
      end else if ({fs_wr_addr, fs_wr_data} !== writes[write_first + write_seen]) begin
        fail($sformatf("frame-store write %h %h, expected %h", fs_wr_addr, fs_wr_data,
                       writes[write_first + write_seen]));
      end
      write_seen++;
      frame_store[fs_wr_addr] = fs_wr_data;
    end
    if (read_seen - write_seen > most_ahead) begin
      most_ahead = read_seen - write_seen;
    end
  end

  // PIXEL PORT
  // Each pixel is tagged with the pipeline advance that loaded it, so the
  // latency to the output register can be counted in advances.
  int   advance = 0;
  int   load_advance [MaxPixels];
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    ready_before <= pix_ready;
    if (pix_valid) begin
      if (!ready_before) begin
        fail("pix_valid after a cycle with pix_ready low");
      end
      if (out_seen >= frame_pixels) begin
        fail("output word past the end of the frame");
      end else begin
        if (pix_data !== expected[pixel_base + out_seen]) begin
          fail($sformatf("frame %0d word %0d (x %0d, y %0d): %h, expected %h", frame, out_seen,
                         out_seen % width, out_seen / width, pix_data, expected[pixel_base + out_seen]));
        end
        if (pix_sof !== (out_seen == 0) || pix_eol !== (out_seen % width == width - 1)) begin
          fail($sformatf("frame %0d word %0d: sof %b eol %b", frame, out_seen, pix_sof, pix_eol));
        end
        if (out_seen == 0) begin
          first_out = cycle;
        end
        if (advance - load_advance[out_seen] != 10) begin
          fail($sformatf("latency of word %0d is %0d advances", out_seen, advance - load_advance[out_seen]));
        end
      end
      out_seen++;
    end
    if (!stall) begin
      advance++;
    end else begin
      stall_cycles++;
    end
    if (rec_load) begin
      load_advance[loaded] = advance;
    end
  end

  // RESET
  always @(negedge clk) begin
    if (rst && (cal_req_valid || cal_rsp_ready || fs_rd_req_valid || fs_rd_rsp_ready || fs_wr_valid
                || pix_valid)) begin
      fail("handshake output high during reset");
    end
    if (!rst && $isunknown({cal_req_valid, cal_rsp_ready, fs_rd_req_valid, fs_rd_rsp_ready, fs_wr_valid, pix_valid,
                            cal_stall_req, prefetch_stall_req, wb_stall_req, wb_idle, out_frame_done, stall})) begin
      fail("control output unknown after reset");
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_counts();
    if (cal_seen != cal_expected) begin
      fail($sformatf("frame %0d: %0d calibration beats, expected %0d", frame, cal_seen, cal_expected));
    end
    if (read_seen != read_expected) begin
      fail($sformatf("frame %0d: %0d reads, expected %0d", frame, read_seen, read_expected));
    end
    if (write_seen != write_expected) begin
      fail($sformatf("frame %0d: %0d writes, expected %0d", frame, write_seen, write_expected));
    end
  endtask

  initial begin
    int handle;
    int count;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/r3/vectors/sequence";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("decoder=%d", decoder_percent));
    void'($value$plusargs("fabric=%d", fabric_percent));
    void'($value$plusargs("write=%d", write_percent));
    void'($value$plusargs("latency=%d", latency_span));
    void'($value$plusargs("cycles=%d", max_cycles));
    void'($urandom(seed));

    handle = $fopen({vectors, "/frames.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $finish;
    end
    count = $fscanf(handle, "%d %d %d", frames, pixel_count, cal_count);
    $fclose(handle);
    $readmemh({vectors, "/control.hex"}, control);
    $readmemh({vectors, "/table.hex"}, table_bits);
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/pixels.hex"}, pixels);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/writes.hex"}, writes);
    $readmemh({vectors, "/reads.hex"}, reads);
    $readmemh({vectors, "/cal.hex"}, cal_lines);
    for (int k = 0; k < cal_count; k++) begin
      cal_memory[cal_lines[k][155:128]] = cal_lines[k][127:0];
    end

    wait_cycles(8);
    rst = 1'b0;

    for (frame = 0; frame < frames; frame++) begin
      logic [5:0] flags;
      flags = control[frame][113:108];

      // boundary
      wait_cycles(2 + $urandom % 20);
      if (flags[5]) begin
        rst = 1'b1;
        wait_cycles(6);
        rst = 1'b0;
        wait_cycles(2);
      end
      if (flags[2]) begin
        cfg_demura_en = flags[0];
        cfg_overdrive_en = flags[1];
        cfg_slice_width = control[frame][106:96];
        cfg_frame_height = control[frame][95:84];
        cfg_cal_base = control[frame][83:56];
        cfg_fs_base0 = control[frame][55:28];
        cfg_fs_base1 = control[frame][27:0];
        cfg_od_table = table_bits[frame];
        cfg_error = flags[3];
        cfg_applied = 1'b1;
        wait_cycles(1);
        cfg_applied = 1'b0;
      end
      wait_cycles($urandom % 3);

      // new frame
      width = int'(control[frame][106:96]);
      frame_pixels = width * int'(control[frame][95:84]);
      cal_expected = int'(counts[frame][31:0]);
      read_expected = int'(counts[frame][63:32]);
      write_expected = int'(counts[frame][95:64]);
      cal_seen = 0;
      read_seen = 0;
      write_seen = 0;
      out_seen = 0;
      frame_start = 1'b1;
      wait_cycles(1);
      frame_start = 1'b0;
      wait_cycles($urandom % 40);
      source_on = 1'b1;

      if (flags[4]) begin
        // cut by a core reset part way through the frame
        wait (out_seen >= frame_pixels / 3 || cycle > max_cycles);
        @(posedge clk);
        rst = 1'b1;
        source_on = 1'b0;
      end else begin
        wait ((out_frame_done && wb_idle) || cycle > max_cycles);
        source_on = 1'b0;
        if (cycle > max_cycles) begin
          $display("BENCH FAIL: watchdog in frame %0d, %0d of %0d words out", frame, out_seen, frame_pixels);
          $finish;
        end
        check_counts();
        $display("frame %0d: %0d words in %0d cycles from the first", frame, out_seen, cycle - first_out);
      end
      read_first += read_expected;
      write_first += write_expected;
      pixel_base += frame_pixels;
    end

    wait_cycles(10);
    $display("frames %0d, pixel pairs %0d, cycles %0d, stalled %0d, reads ahead of writes at most %0d",
             frames, pixel_count, cycle, stall_cycles, most_ahead);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
