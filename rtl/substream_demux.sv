// Substream demultiplexer of one lane: rate-buffer gearbox and the Y, Co and Cg funnel shifters.
module substream_demux (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             frame_start,
  input  logic             rb_word_valid,
  input  logic [63:0]      rb_word_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       rb_word_count,     // the request below looks at the gearbox alone
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rb_word_pop,
  input  logic             active,            // words belong to the frame being decoded
  input  logic             fill,              // first mux word of each substream
  input  logic             group_p1,          // phase 1 of a group that is followed by requests
  input  logic             group_p2,          // phase 2 of such a group
  input  logic             pad,               // drop a padding word after this group
  input  logic             pad_possible,
  input  logic [2:0][5:0]  unit_len,          // bits this group takes from each funnel
  output logic [2:0][44:0] funnel_top,
  output logic             stall_req
);

  // GEARBOX
  // The gearbox counts in 16-bit chunks, since both the 64-bit stream words and
  // the 48-bit mux words are whole chunks. It holds up to 16 chunks.
  logic [255:0]     gear;
  logic [4:0]       gear_chunks;
  logic [3:0][47:0] mux_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mux_word[j] = gear[255 - 48 * j -: 48];
    end
  end

  // FUNNEL LEVELS
  // A funnel holds 48 to 95 bits when a group is decoded, kept as the excess
  // over 48. The levels after the group are found in phase 1 and used in phase 2.
  logic [2:0][94:0] funnel;
  logic [2:0][5:0]  excess;
  logic [2:0]       refill;
  logic [2:0][6:0]  remain;
  logic [2:0][5:0]  excess_next;
  logic [2:0]       refill_q;
  logic [2:0][6:0]  remain_q;
  logic [2:0][5:0]  excess_q;
  logic [2:0][5:0]  shift_q;                  // copy of unit_len for the shifters

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      refill[s] = unit_len[s] > excess[s];
      remain[s] = {1'b0, excess[s]} + 7'd48 - {1'b0, unit_len[s]};
      excess_next[s] = refill[s] ? remain[s][5:0] : remain[s][5:0] - 6'd48;
      funnel_top[s] = funnel[s][94:50];
    end
  end

  // WORDS TAKEN
  // After a group the padding word comes first, then Y, Co and Cg in turn.
  logic [2:0][1:0] word_sel;
  logic            take_fill;
  logic            take_group;
  logic [2:0]      take_words;
  logic [4:0]      take_chunks;
  logic [4:0]      kept_chunks;
  logic            load;

  assign word_sel[0] = {1'b0, pad};
  assign word_sel[1] = {1'b0, pad} + {1'b0, refill_q[0]};
  assign word_sel[2] = {1'b0, pad} + {1'b0, refill_q[0]} + {1'b0, refill_q[1]};

  assign take_fill = fill & ~stall;
  assign take_group = group_p2 & ~stall;

  always_comb begin
    if (take_fill) begin
      take_words = 3'd3;
    end else if (take_group) begin
      take_words = {2'd0, pad} + {2'd0, refill_q[0]} + {2'd0, refill_q[1]} + {2'd0, refill_q[2]};
    end else begin
      take_words = 3'd0;
    end
  end

  assign take_chunks = {2'd0, take_words} * 5'd3;
  assign kept_chunks = gear_chunks - take_chunks;

  // STREAM WORDS
  // Outside a frame every word offered is taken and dropped. In the cycle of
  // frame_start the word offered is still the old frame's.
  assign rb_word_pop = rb_word_valid & ~frame_start & (~active | (gear_chunks <= 5'd12));
  assign load = rb_word_pop & active;

  logic [255:0] gear_shifted;
  logic [255:0] gear_keep;
  logic [255:0] gear_word;

  assign gear_shifted = gear << {take_chunks, 4'd0};
  assign gear_keep = ~({256{1'b1}} >> {kept_chunks, 4'd0});
  assign gear_word = {rb_word_data, 192'd0} >> {kept_chunks, 4'd0};

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      gear_chunks <= 5'd0;
    end else begin
      gear_chunks <= kept_chunks + (load ? 5'd4 : 5'd0);
    end
    if (load) begin
      gear <= (gear_shifted & gear_keep) | gear_word;
    end else begin
      gear <= gear_shifted;
    end
  end

  // FUNNEL SHIFTERS
  always_ff @(posedge pipe_clk) begin
    refill_q <= refill;
    remain_q <= remain;
    excess_q <= excess_next;
    shift_q <= unit_len;
    for (int s = 0; s < 3; s++) begin
      if (fill) begin
        funnel[s] <= {mux_word[s], 47'd0};
        excess[s] <= 6'd0;
      end else if (group_p2) begin
        funnel[s] <= (funnel[s] << shift_q[s])
                   | (refill_q[s] ? {mux_word[word_sel[s]], 47'd0} >> remain_q[s] : 95'd0);
        excess[s] <= excess_q[s];
      end
    end
  end

  // STALL REQUEST
  // The request looks one cycle ahead, to the cycle that takes mux words. In
  // phase 1 the padding decision is not known yet, so a padding word is
  // counted whenever the fullness is low enough to need one.
  logic [2:0] need_words;
  logic       next_take;
  logic       short;

  assign need_words = {2'd0, group_p2 ? pad : pad_possible}
                    + {2'd0, refill[0]} + {2'd0, refill[1]} + {2'd0, refill[2]};
  assign next_take = (group_p1 & ~stall) | (group_p2 & stall);

  // A word loaded this cycle adds 4 chunks, and a mux word takes 3.
  always_comb begin
    case (need_words)
      3'd0:    short = 1'b0;
      3'd1:    short = load ? 1'b0 : gear_chunks < 5'd3;
      3'd2:    short = load ? gear_chunks < 5'd2 : gear_chunks < 5'd6;
      3'd3:    short = load ? gear_chunks < 5'd5 : gear_chunks < 5'd9;
      default: short = load ? gear_chunks < 5'd8 : gear_chunks < 5'd12;
    endcase
  end

  assign stall_req = frame_start
                   | (fill & (load ? gear_chunks < 5'd5 : gear_chunks < 5'd9))
                   | (next_take & short);

endmodule
