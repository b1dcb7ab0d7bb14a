// Calibration row fetch, corner-row SRAMs and the corners of the stage-0 tile.
module cal_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         frame_start,
  input  logic         cfg_demura_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  cfg_slice_width,  // a multiple of 24
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  cfg_frame_height,
  input  logic [27:0]  cfg_cal_base,
  input  logic         rec_valid,
  input  logic [2:0]   rec_x,           // low bits of the stage-0 position
  input  logic         rec_eol,
  input  logic         rec_eof,
  input  logic         rec_load,
  output logic         cal_req_valid,
  input  logic         cal_req_ready,
  output logic [27:0]  cal_req_addr,
  input  logic         cal_rsp_valid,
  output logic         cal_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cal_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cal_stall_req,
  output logic [251:0] corners0,        // {c11, c01, c10, c00} of lane 0
  output logic [251:0] corners1         // same for lane 1
);

  // FRAME SETTINGS
  // A new image is applied before frame_start, while the last requests of
  // the frame before may still be counted, so the sizes are held per frame.
  logic        active;                  // demura on in this frame
  logic [7:0]  tiles;                   // tiles in a slice line, W/8
  logic [8:0]  last_corner;             // last corner of a row, W/4
  logic [8:0]  last_row;                // last corner row, H/8
  logic [11:0] last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= cfg_demura_en;
    end
    if (frame_start) begin
      tiles <= cfg_slice_width[10:3];
      last_corner <= cfg_slice_width[10:2];
      last_row <= cfg_frame_height[11:3];
      last_line <= cfg_frame_height - 12'd1;
    end
  end

  // READ-AHEAD POSITION
  // The read-ahead works on the tile that stage 0 enters next.
  logic [7:0]  ahead_col;
  logic [11:0] ahead_line;
  logic [8:0]  ahead_row;
  logic        ahead_done;
  logic [1:0]  top_sel;                 // SRAM of corner row ahead_row
  logic [1:0]  bottom_sel;              // SRAM of corner row ahead_row + 1

  assign ahead_row = ahead_line[11:3];

  // FILL STATE
  // fill_allowed lags its inputs by a cycle to keep cal_rsp_ready short. A
  // late rise only delays a write. fill_row moves on after the last beat
  // of a row, and the beat that follows is a first beat, which writes
  // nothing, so a late fall is never used.
  logic [8:0]  fill_row;                // row being written, also the count of complete rows
  logic [1:0]  fill_sel;
  logic        fill_allowed;
  logic        rows_ready;

  always_ff @(posedge clk) begin
    fill_allowed <= ({1'b0, fill_row} <= {1'b0, ahead_row} + 10'd2) | ahead_done;
  end

  assign rows_ready = {1'b0, fill_row} >= {1'b0, ahead_row} + 10'd2;

  // CALIBRATION REQUESTS
  // Beats of consecutive rows are contiguous, so the address only counts up.
  // A request is offered every other cycle at most, so cal_req_ready, which
  // arrives late, only clears the offer and steps the counters. The
  // expander takes a beat in 1.5 cycles on average, so little is lost.
  logic [8:0]  req_row;
  logic [8:0]  req_corner;              // highest corner of the beat, 3j
  logic        req_advance;
  logic        req_more;

  assign req_advance = cal_req_valid & cal_req_ready;

  // Requests run one row ahead of the rows that may be written, so the
  // fabric latency is hidden behind the current tile row.
  assign req_more = active & (req_row <= last_row) & ({1'b0, req_row} <= {1'b0, ahead_row} + 10'd3);

  logic req_offer;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_offer <= 1'b0;
    end else if (frame_start) begin
      req_offer <= 1'b0;
      req_row <= 9'd0;
      req_corner <= 9'd0;
      cal_req_addr <= cfg_cal_base;
    end else if (req_advance) begin
      req_offer <= 1'b0;
      req_row <= req_corner == last_corner ? req_row + 9'd1 : req_row;
      req_corner <= req_corner == last_corner ? 9'd0 : req_corner + 9'd3;
      cal_req_addr <= cal_req_addr + 28'd16;
    end else begin
      req_offer <= req_more;
    end
  end

  assign cal_req_valid = req_offer & ~rst;

  // BEAT REGISTER
  logic         beat_full;
  logic [125:0] beat_data;
  logic         beat_first;             // beat 0, one absolute corner
  logic         beat_odd;               // odd beat number
  logic         beat_last;              // last beat of its row
  logic         beat_phase;             // second write of a beat
  logic         beat_done;
  logic         beat_accept;
  logic [8:0]   rsp_corner;
  logic         rsp_odd;
  logic         two_writes;
  logic         fill_write;

  assign two_writes = beat_odd | beat_last;
  assign fill_write = beat_full & ~beat_first & fill_allowed;
  assign beat_done = beat_full & (beat_first | (fill_write & (~two_writes | beat_phase)));
  assign cal_rsp_ready = ~rst & (~beat_full | beat_done);
  assign beat_accept = cal_rsp_valid & cal_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 1'b0;
    end else if (frame_start) begin
      beat_full <= 1'b0;
      beat_phase <= 1'b0;
      rsp_corner <= 9'd0;
      rsp_odd <= 1'b0;
    end else begin
      if (cal_rsp_ready) begin
        beat_full <= cal_rsp_valid;
      end
      if (beat_accept) begin
        rsp_corner <= rsp_corner == last_corner ? 9'd0 : rsp_corner + 9'd3;
        rsp_odd <= rsp_corner == last_corner ? 1'b0 : ~rsp_odd;
      end
      if (beat_done) begin
        beat_phase <= 1'b0;
      end else if (fill_write) begin
        beat_phase <= 1'b1;
      end
    end
  end

  // The beat register loads whenever it has room, so cal_rsp_valid, which
  // arrives late, drives only beat_full.
  always_ff @(posedge clk) begin
    if (cal_rsp_ready) begin
      beat_data <= cal_rsp_data[125:0];
      beat_first <= rsp_corner == 9'd0;
      beat_odd <= rsp_odd;
      beat_last <= rsp_corner == last_corner;
    end
  end

  // DELTA EXPANSION
  // The deltas of a beat are summed first and each sum added to the held
  // corner, which is shorter than a chain of three additions. The fields
  // wrap, so the order of the additions does not matter.
  logic [62:0]  prev_corner;            // last corner expanded in this row
  logic [11:0]  gain_delta [3][3];      // slot, colour
  logic [8:0]   offset_delta [3][3];
  logic [62:0]  corner_a;
  logic [62:0]  corner_b;
  logic [62:0]  corner_c;
  logic [125:0] fill_word;
  logic [7:0]   fill_addr;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int k = 0; k < 3; k++) begin
        gain_delta[slot][k] = 12'($signed(beat_data[42*slot+14*k +: 8]));
        offset_delta[slot][k] = 9'($signed(beat_data[42*slot+14*k+8 +: 6]));
      end
    end
    for (int k = 0; k < 3; k++) begin
      corner_a[21*k +: 12] = prev_corner[21*k +: 12] + gain_delta[0][k];
      corner_b[21*k +: 12] = prev_corner[21*k +: 12] + (gain_delta[0][k] + gain_delta[1][k]);
      corner_c[21*k +: 12] = prev_corner[21*k +: 12] + (gain_delta[0][k] + gain_delta[1][k] + gain_delta[2][k]);
      corner_a[21*k+12 +: 9] = prev_corner[21*k+12 +: 9] + offset_delta[0][k];
      corner_b[21*k+12 +: 9] = prev_corner[21*k+12 +: 9] + (offset_delta[0][k] + offset_delta[1][k]);
      corner_c[21*k+12 +: 9] = prev_corner[21*k+12 +: 9]
                             + (offset_delta[0][k] + offset_delta[1][k] + offset_delta[2][k]);
    end
  end

  // Corners 3j-2, 3j-1, 3j of an odd beat close the word that the held
  // corner opened; an even beat leaves 3j held for the next one.
  always_comb begin
    if (beat_odd) begin
      fill_word = beat_phase ? {corner_c, corner_b} : {corner_a, prev_corner};
    end else begin
      fill_word = beat_phase ? {63'd0, corner_c} : {corner_b, corner_a};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      fill_row <= 9'd0;
      fill_sel <= 2'd0;
    end else if (beat_done) begin
      if (beat_first) begin
        prev_corner <= beat_data[62:0];
        fill_addr <= 8'd0;
      end else begin
        prev_corner <= corner_c;
      end
      if (beat_last) begin
        fill_row <= fill_row + 9'd1;
        fill_sel <= fill_sel == 2'd2 ? 2'd0 : fill_sel + 2'd1;
      end
    end
    if (fill_write) begin
      fill_addr <= fill_addr + 8'd1;
    end
  end

  // TILE SWITCH
  // tile_now is set when the next pixel to load starts a tile, and tile_soon
  // when the one after it does, which matters only if stage 0 loads now.
  logic tile_now;
  logic tile_soon;
  logic tile_switch;

  assign tile_now = ~rec_valid | rec_eof | rec_eol | (rec_x == 3'd7);
  assign tile_soon = rec_valid & ~rec_eof & ~rec_eol & (rec_x == 3'd6);
  assign tile_switch = rec_load & tile_now & active & ~ahead_done;

  // CORNER READS
  // Per lane, a tile needs its right corner; the first tile of a line also
  // needs its left one, which shares a word with the right one when even.
  logic [1:0] need_left;
  logic [1:0] need_right;
  logic [8:0] left_corner [2];
  logic [8:0] right_corner [2];
  logic       read_lane;
  logic       read_now;
  logic       read_left;
  logic       read_right;
  logic [7:0] read_addr;

  assign left_corner[0] = {1'b0, ahead_col};
  assign left_corner[1] = {1'b0, tiles} + {1'b0, ahead_col};
  assign right_corner[0] = left_corner[0] + 9'd1;
  assign right_corner[1] = left_corner[1] + 9'd1;

  assign read_lane = ~(need_left[0] | need_right[0]);
  assign read_now = |(need_left | need_right) & rows_ready;
  assign read_left = need_left[read_lane];
  assign read_right = need_left[read_lane] ? need_right[read_lane] & ~left_corner[read_lane][0] : 1'b1;
  assign read_addr = read_left ? left_corner[read_lane][8:1] : right_corner[read_lane][8:1];

  logic capture;                        // read data is on the SRAM outputs
  logic capture_lane;
  logic capture_left;
  logic capture_right;
  logic capture_left_high;
  logic capture_right_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_done <= 1'b1;
      need_left <= 2'b00;
      need_right <= 2'b00;
      capture <= 1'b0;
    end else if (frame_start) begin
      ahead_done <= ~cfg_demura_en;
      ahead_col <= 8'd0;
      ahead_line <= 12'd0;
      top_sel <= 2'd0;
      bottom_sel <= 2'd1;
      need_left <= {2{cfg_demura_en}};
      need_right <= {2{cfg_demura_en}};
      capture <= 1'b0;
    end else begin
      capture <= read_now;
      if (read_now) begin
        capture_lane <= read_lane;
        capture_left <= read_left;
        capture_right <= read_right;
        capture_left_high <= left_corner[read_lane][0];
        capture_right_high <= right_corner[read_lane][0];
        if (read_left) begin
          need_left[read_lane] <= 1'b0;
        end
        if (read_right) begin
          need_right[read_lane] <= 1'b0;
        end
      end
      if (tile_switch) begin
        if (ahead_col == tiles - 8'd1) begin
          ahead_col <= 8'd0;
          ahead_line <= ahead_line + 12'd1;
          ahead_done <= ahead_line == last_line;
          need_left <= 2'b11;
          need_right <= 2'b11;
          if (ahead_line[2:0] == 3'd7) begin
            top_sel <= bottom_sel;
            bottom_sel <= bottom_sel == 2'd2 ? 2'd0 : bottom_sel + 2'd1;
          end
        end else begin
          ahead_col <= ahead_col + 8'd1;
          need_right <= 2'b11;
        end
      end
    end
  end

  // The first tile of a frame waits for rows 0 and 1, so the request is
  // raised with frame_start itself and stays up until they are read.
  assign cal_stall_req = (frame_start & cfg_demura_en)
                       | (active & ~ahead_done & |(need_left | need_right) & (tile_now | (~stall & tile_soon)));

  // CORNER-ROW SRAMS
  // A fill writes row ahead_row + 2 while reads use ahead_row and
  // ahead_row + 1, so one SRAM never sees both in a cycle.
  logic [127:0] sram_rdata [3];
  logic [2:0]   sram_ce;
  logic [2:0]   sram_we;
  logic [7:0]   sram_addr [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sram_we[s] = fill_write & (fill_sel == 2'(s));
      sram_ce[s] = sram_we[s] | (read_now & ((top_sel == 2'(s)) | (bottom_sel == 2'(s))));
      sram_addr[s] = sram_we[s] ? fill_addr : read_addr;
    end
  end

  sram_256x128 u_corner_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata ({2'b00, fill_word}),
    .rdata (sram_rdata[0])
  );

  sram_256x128 u_corner_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata ({2'b00, fill_word}),
    .rdata (sram_rdata[1])
  );

  sram_256x128 u_corner_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata ({2'b00, fill_word}),
    .rdata (sram_rdata[2])
  );

  // NEXT-TILE CORNERS
  logic [125:0] top_word;
  logic [125:0] bottom_word;
  logic [62:0]  next_left_top [2];
  logic [62:0]  next_left_bottom [2];
  logic [62:0]  next_right_top [2];
  logic [62:0]  next_right_bottom [2];

  always_comb begin
    case (top_sel)
      2'd0:    top_word = sram_rdata[0][125:0];
      2'd1:    top_word = sram_rdata[1][125:0];
      default: top_word = sram_rdata[2][125:0];
    endcase
    case (bottom_sel)
      2'd0:    bottom_word = sram_rdata[0][125:0];
      2'd1:    bottom_word = sram_rdata[1][125:0];
      default: bottom_word = sram_rdata[2][125:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (capture & capture_left) begin
      next_left_top[capture_lane] <= capture_left_high ? top_word[125:63] : top_word[62:0];
      next_left_bottom[capture_lane] <= capture_left_high ? bottom_word[125:63] : bottom_word[62:0];
    end
    if (capture & capture_right) begin
      next_right_top[capture_lane] <= capture_right_high ? top_word[125:63] : top_word[62:0];
      next_right_bottom[capture_lane] <= capture_right_high ? bottom_word[125:63] : bottom_word[62:0];
    end
  end

  // STAGE-0 CORNERS
  // Within a line the left corners of a tile are the right ones of the tile
  // before it.
  logic [62:0] tile_corner [2][4];      // 00, 10, 01, 11

  always_ff @(posedge clk) begin
    if (tile_switch) begin
      for (int lane = 0; lane < 2; lane++) begin
        tile_corner[lane][0] <= ahead_col == 8'd0 ? next_left_top[lane] : tile_corner[lane][1];
        tile_corner[lane][1] <= next_right_top[lane];
        tile_corner[lane][2] <= ahead_col == 8'd0 ? next_left_bottom[lane] : tile_corner[lane][3];
        tile_corner[lane][3] <= next_right_bottom[lane];
      end
    end
  end

  assign corners0 = {tile_corner[0][3], tile_corner[0][2], tile_corner[0][1], tile_corner[0][0]};
  assign corners1 = {tile_corner[1][3], tile_corner[1][2], tile_corner[1][1], tile_corner[1][0]};

endmodule
