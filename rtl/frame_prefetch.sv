// Frame-store prefetch of the previous frame into one SRAM per lane.
module frame_prefetch (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        frame_start,
  input  logic        od_active,
  input  logic [27:0] read_base,
  input  logic [10:0] cfg_slice_width,
  input  logic [11:0] cfg_frame_height,
  input  logic        pre_valid,        // demura stage 4, lane 0
  input  logic        cur_valid,        // demura stage 5, lane 0
  output logic        fs_rd_req_valid,
  input  logic        fs_rd_req_ready,
  output logic [27:0] fs_rd_req_addr,
  input  logic        fs_rd_rsp_valid,
  output logic        fs_rd_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fs_rd_rsp_data,   // bits 63:60 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        prefetch_stall_req,
  output logic [29:0] prev_rgb0,        // previous value for the stage-5 pixel
  output logic [29:0] prev_rgb1
);

  // FRAME START
  // od_active and read_base settle on frame_start, so the reads start a
  // cycle later.
  logic start;
  logic active;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      active <= 1'b0;
    end else begin
      start <= frame_start;
      if (frame_start) begin
        active <= 1'b0;
      end else if (start) begin
        active <= od_active;
      end
    end
  end

  // READ REQUESTS
  // A request takes a credit for its pixel pair, which returns when the
  // pair leaves stage 5. 1,024 credits fill both SRAMs exactly.
  // Both outcomes of a cycle are prepared from registers, and
  // fs_rd_req_ready, which arrives late, only selects between them.
  logic [10:0] credit_used;
  logic [10:0] credit_kept;             // credits in use if no request is taken
  logic [10:0] req_x;
  logic [11:0] req_y;
  logic        req_more;
  logic        req_offer;
  logic        req_advance;
  logic        req_line_end;
  logic        req_frame_end;
  logic        take;
  logic        room_kept;
  logic        room_taken;

  assign req_advance = req_offer & fs_rd_req_ready;
  assign req_line_end = req_x == cfg_slice_width - 11'd1;
  assign req_frame_end = req_line_end & (req_y == cfg_frame_height - 12'd1);
  assign credit_kept = credit_used - {10'd0, take};
  assign room_kept = credit_kept < 11'd1024;
  assign room_taken = credit_kept < 11'd1023;

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      req_offer <= 1'b0;
      req_more <= 1'b0;
      credit_used <= 11'd0;
    end else if (start) begin
      req_offer <= od_active;
      req_more <= od_active;
      req_x <= 11'd0;
      req_y <= 12'd0;
      fs_rd_req_addr <= read_base;
      credit_used <= 11'd0;
    end else if (req_advance) begin
      credit_used <= credit_kept + 11'd1;
      fs_rd_req_addr <= fs_rd_req_addr + 28'd8;
      req_x <= req_line_end ? 11'd0 : req_x + 11'd1;
      req_y <= req_line_end ? req_y + 12'd1 : req_y;
      req_more <= ~req_frame_end;
      req_offer <= ~req_frame_end & room_taken;
    end else begin
      credit_used <= credit_kept;
      req_offer <= req_more & room_kept;
    end
  end

  assign fs_rd_req_valid = req_offer & ~rst;

  // RESPONSES
  // Credits guarantee room, so responses are never refused. Three pixels
  // of each lane wait here until the fourth completes an SRAM word.
  logic        rsp_valid;
  logic [59:0] rsp_data;
  logic [1:0]  rsp_count;
  logic [89:0] gather0;
  logic [89:0] gather1;
  logic        word_write;

  assign fs_rd_rsp_ready = ~rst;
  assign word_write = rsp_valid & (rsp_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      rsp_valid <= 1'b0;
      rsp_count <= 2'd0;
    end else begin
      rsp_valid <= fs_rd_rsp_valid;
      if (rsp_valid) begin
        rsp_count <= rsp_count + 2'd1;
      end
    end
    rsp_data <= fs_rd_rsp_data[59:0];
    if (rsp_valid) begin
      gather0 <= {rsp_data[29:0], gather0[89:30]};
      gather1 <= {rsp_data[59:30], gather1[89:30]};
    end
  end

  // PIXEL SRAMS
  // The fill write goes first, and a read waits for a cycle without one.
  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;
  logic         word_read;
  logic         word_pending;           // a read word is on the SRAM outputs
  logic [1:0]   buffered;               // words held in the output buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] sram_rdata0;
  logic [127:0] sram_rdata1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_read = (stored != 9'd0) & ~word_write & ({1'b0, buffered} + {2'd0, word_pending} < 3'd2);

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      stored <= 9'd0;
      word_pending <= 1'b0;
    end else begin
      word_pending <= word_read;
      if (word_write) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (word_read) begin
        read_ptr <= read_ptr + 8'd1;
      end
      stored <= stored + {8'd0, word_write} - {8'd0, word_read};
    end
  end

  sram_256x128 u_pixel_sram0 (
    .clk   (clk),
    .ce    (word_write | word_read),
    .we    (word_write),
    .addr  (word_write ? write_ptr : read_ptr),
    .wdata ({8'd0, rsp_data[29:0], gather0}),
    .rdata (sram_rdata0)
  );

  sram_256x128 u_pixel_sram1 (
    .clk   (clk),
    .ce    (word_write | word_read),
    .we    (word_write),
    .addr  (word_write ? write_ptr : read_ptr),
    .wdata ({8'd0, rsp_data[59:30], gather1}),
    .rdata (sram_rdata1)
  );

  // OUTPUT BUFFER
  // Two words a lane. The head pixel is the previous value of the pixel in
  // stage 5 and moves on when that pixel leaves.
  logic [119:0] word0 [2];              // lane 0, oldest first
  logic [119:0] word1 [2];
  logic [1:0]   pixel_index;
  logic         take_word;
  logic [1:0]   buffered_next;

  assign take = ~stall & cur_valid & active;
  assign take_word = take & (pixel_index == 2'd3);
  assign buffered_next = buffered - {1'b0, take_word} + {1'b0, word_pending};

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      buffered <= 2'd0;
      pixel_index <= 2'd0;
    end else begin
      buffered <= buffered_next;
      if (take) begin
        pixel_index <= pixel_index + 2'd1;
      end
    end
    if (take_word) begin
      word0[0] <= word0[1];
      word1[0] <= word1[1];
    end
    if (word_pending) begin
      if (buffered == {1'b0, take_word}) begin
        word0[0] <= sram_rdata0[119:0];
        word1[0] <= sram_rdata1[119:0];
      end else begin
        word0[1] <= sram_rdata0[119:0];
        word1[1] <= sram_rdata1[119:0];
      end
    end
  end

  assign prev_rgb0 = word0[0][30*pixel_index +: 30];
  assign prev_rgb1 = word1[0][30*pixel_index +: 30];

  // STALL REQUEST
  // Stage 5 in the next cycle holds the pixel now in stage 4 unless the
  // pipeline is stalled.
  logic cur_valid_next;

  assign cur_valid_next = stall ? cur_valid : pre_valid;
  assign prefetch_stall_req = active & cur_valid_next & (buffered_next == 2'd0);

endmodule
