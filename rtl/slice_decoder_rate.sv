// Rate-control fullness, padding decision and qp of the next group.
module slice_decoder_rate (
  input  logic            pipe_clk,
  input  logic            fill,
  input  logic            update,             // phase 1
  input  logic            advance,            // phase 2
  input  logic [2:0][5:0] unit_len,
  input  logic [13:0]     cfg_rc_model_size,
  input  logic [14:0]     fullness_ceiling,   // rc_model_size + 24
  input  logic [13:0]     fullness_limit,     // rc_model_size - 136
  input  logic [195:0]    cfg_rc_threshold,
  input  logic [59:0]     cfg_rc_qp,
  output logic            pad,
  output logic            pad_possible,
  output logic [3:0]      qp,
  output logic [3:0]      qp_prev
);

  // FULLNESS
  // The three outcomes (padding, saturation at the model size, plain update)
  // are summed side by side, and the sign of each sum picks one.
  logic [13:0]        fullness;
  logic [14:0]        sum;
  logic signed [15:0] lowered;                // F + cost - 24
  logic signed [15:0] over;                   // F + cost - 24 - rc_model_size
  logic [13:0]        padded;                 // F + cost + 24, when below 48

  assign sum = {1'b0, fullness} + {9'd0, unit_len[0]} + {9'd0, unit_len[1]} + {9'd0, unit_len[2]};
  assign lowered = $signed({1'b0, sum}) - 16'sd24;
  assign over = $signed({1'b0, sum}) - $signed({1'b0, fullness_ceiling});
  assign padded = sum[13:0] + 14'd24;

  always_ff @(posedge pipe_clk) begin
    if (fill) begin
      fullness <= 14'd0;
    end else if (update) begin
      if (lowered < 0) begin
        fullness <= padded;
      end else if (over > 0) begin
        fullness <= cfg_rc_model_size;
      end else begin
        fullness <= lowered[13:0];
      end
      pad <= lowered < 0;
    end
  end

  // A group costs at least 3 bits, so padding needs a fullness below 21.
  assign pad_possible = fullness < 14'd21;

  // QP OF THE NEXT GROUP
  logic [3:0] level;
  logic [3:0] qp_next;

  always_comb begin
    level = 4'd0;
    for (int k = 0; k < 14; k++) begin
      level = level + {3'd0, fullness > cfg_rc_threshold[14 * k +: 14]};
    end
    if (fullness > fullness_limit) begin
      qp_next = 4'd11;
    end else begin
      qp_next = cfg_rc_qp[4 * level +: 4];
    end
  end

  // The first group sees a fullness of 0, which exceeds no threshold.
  always_ff @(posedge pipe_clk) begin
    if (fill) begin
      qp <= cfg_rc_qp[3:0];
      qp_prev <= cfg_rc_qp[3:0];
    end else if (advance) begin
      qp <= qp_next;
      qp_prev <= qp;
    end
  end

endmodule
