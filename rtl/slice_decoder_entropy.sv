// Size prediction, prefix decode and residual extraction of one substream.
module slice_decoder_entropy (
  input  logic             pipe_clk,
  input  logic             fill,
  input  logic             decode,            // phase 0: prefix and unit length
  input  logic             extract,           // phase 2: residuals and required size
  input  logic [44:0]      top,               // head of the funnel
  input  logic [3:0]       qp,
  input  logic [3:0]       qp_prev,
  output logic [5:0]       unit_len,
  output logic             escape,
  output logic [2:0][10:0] residual           // pixel 0 first
);

  // SIZE PREDICTION
  logic [3:0]        required;
  logic signed [5:0] delta;
  logic [3:0]        predicted;

  assign delta = $signed({2'd0, required}) + $signed({2'd0, qp_prev}) - $signed({2'd0, qp});

  always_comb begin
    if (qp == 4'd11 || delta < 0) begin
      predicted = 4'd0;
    end else if (delta > 6'sd11) begin
      predicted = 4'd11;
    end else begin
      predicted = delta[3:0];
    end
  end

  // PREFIX
  logic [3:0] ones;
  logic [4:0] reach;
  logic       escape_now;
  logic [3:0] size_now;
  logic [3:0] prefix_now;
  logic [5:0] len_now;

  always_comb begin
    ones = 4'd12;
    for (int i = 11; i >= 0; i--) begin
      if (!top[44 - i]) begin
        ones = 4'(i);
      end
    end
  end

  assign reach = {1'b0, predicted} + {1'b0, ones};
  assign escape_now = reach >= 5'd12;
  assign size_now = escape_now ? 4'd11 : reach[3:0];
  assign prefix_now = escape_now ? 4'd12 - predicted : ones + 4'd1;
  assign len_now = {2'd0, prefix_now} + {2'd0, size_now} + {1'b0, size_now, 1'b0};

  // The size and prefix length are kept one-hot, which spares phase 2 a decoder.
  logic [11:1] size_hot;
  logic [12:1] prefix_hot;

  always_ff @(posedge pipe_clk) begin
    if (decode) begin
      for (int n = 1; n <= 11; n++) begin
        size_hot[n] <= size_now == 4'(n);
      end
      for (int n = 1; n <= 12; n++) begin
        prefix_hot[n] <= prefix_now == 4'(n);
      end
      unit_len <= len_now;
      escape <= escape_now;
    end
  end

  // RESIDUALS AND REQUIRED SIZE
  // Every size has its own fixed fields and its own required size, and the
  // decoded size picks one set. A residual folded by its sign keeps the bits
  // above its sign bit.
  logic [32:0]            body;
  logic [11:1][2:0][10:0] field;
  logic [11:1][3:0]       field_required;
  logic [2:0][10:0]       residual_now;
  logic [3:0]             required_now;

  always_comb begin
    body = '0;
    for (int n = 1; n <= 12; n++) begin
      if (prefix_hot[n]) begin
        body = body | top[44 - n -: 33];
      end
    end
  end

  for (genvar n = 1; n <= 11; n++) begin : g_size
    logic [2:0][n-1:0] bits;
    logic              nonzero;

    for (genvar i = 0; i < 3; i++) begin : g_pixel
      assign bits[i] = body[32 - i * n -: n];
      assign field[n][i] = 11'($signed(bits[i]));
    end

    assign nonzero = |bits;

    if (n == 1) begin : g_one
      assign field_required[n] = {3'd0, nonzero};
    end else begin : g_wide
      logic [n-2:0] folded;

      always_comb begin
        folded = '0;
        for (int i = 0; i < 3; i++) begin
          folded = folded | (bits[i][n-2:0] ^ {(n - 1){bits[i][n-1]}});
        end
        field_required[n] = {3'd0, nonzero};
        for (int b = 0; b < n - 1; b++) begin
          if (folded[b]) begin
            field_required[n] = 4'(b + 2);
          end
        end
      end
    end
  end

  always_comb begin
    residual_now = '0;
    required_now = 4'd0;
    for (int n = 1; n <= 11; n++) begin
      if (size_hot[n]) begin
        residual_now = residual_now | field[n];
        required_now = required_now | field_required[n];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (fill) begin
      required <= 4'd0;
    end else if (extract) begin
      required <= required_now;
      residual <= residual_now;
    end
  end

endmodule
