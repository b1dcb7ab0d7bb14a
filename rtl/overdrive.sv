// Overdrive of one lane from a 9 x 9 table per colour.
module overdrive (
  input  logic          clk,
  input  logic          rst,
  input  logic          stall,
  input  logic          scan_en,
  input  logic          od_active,
  input  logic [1943:0] cfg_od_table,
  input  logic          in_valid,
  input  logic          in_sof,
  input  logic          in_eol,
  input  logic          in_eof,
  input  logic [29:0]   in_rgb,         // current value, stage 5
  input  logic [29:0]   prev_rgb,       // previous frame at the same place
  output logic          out_valid,
  output logic          out_sof,
  output logic          out_eol,
  output logic          out_eof,
  output logic [29:0]   out_rgb
);

  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 6: INDEX AND TABLE SELECT
  // Rows i and i + 1 are picked first, then columns j and j + 1 in each. An
  // inactive frame takes all-zero entries and u = 0, so d is 0 and out = v.
  logic [9:0]        previous [3];
  logic [9:0]        current [3];
  logic [2:0]        index_u [3];
  logic [2:0]        index_v [3];
  logic [71:0]       row_low [3];
  logic [71:0]       row_high [3];
  logic signed [7:0] entry [3][4];      // T[i][j], T[i+1][j], T[i][j+1], T[i+1][j+1]

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      previous[c] = od_active ? prev_rgb[20-10*c +: 10] : 10'd0;
      current[c] = in_rgb[20-10*c +: 10];
      index_u[c] = previous[c][9:7];
      index_v[c] = current[c][9:7];
      row_low[c] = cfg_od_table[8*(81*c + 9*index_u[c]) +: 72];
      row_high[c] = cfg_od_table[8*(81*c + 9*index_u[c] + 9) +: 72];
      entry[c][0] = od_active ? row_low[c][8*index_v[c] +: 8] : 8'sd0;
      entry[c][1] = od_active ? row_high[c][8*index_v[c] +: 8] : 8'sd0;
      entry[c][2] = od_active ? row_low[c][8*index_v[c]+8 +: 8] : 8'sd0;
      entry[c][3] = od_active ? row_high[c][8*index_v[c]+8 +: 8] : 8'sd0;
    end
  end

  logic signed [7:0] table6 [3][4];
  logic        [6:0] frac_u6 [3];
  logic        [6:0] frac_v6 [3];
  logic        [9:0] current6 [3];
  logic              valid6;
  logic              sof6;
  logic              eol6;
  logic              eof6;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      table6[c] <= entry[c];
      frac_u6[c] <= previous[c][6:0];
      frac_v6[c] <= current[c][6:0];
      current6[c] <= current[c];
    end
    sof6 <= in_sof;
    eol6 <= in_eol;
    eof6 <= in_eof;
  end

  // STAGE 7: BLEND ALONG THE PREVIOUS VALUE
  // Each blend is 128 a + f (b - a), which equals (128 - f) a + f b, so two
  // blends give exactly the sum of the four weighted entries.
  logic signed [15:0] along_low [3];    // column j
  logic signed [15:0] along_high [3];   // column j + 1
  logic        [6:0]  frac_v7 [3];
  logic        [9:0]  current7 [3];
  logic               valid7;
  logic               sof7;
  logic               eol7;
  logic               eof7;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      along_low[c] <= 16'((17'(table6[c][0]) <<< 7)
                          + $signed({1'b0, frac_u6[c]}) * (17'(table6[c][1]) - 17'(table6[c][0])));
      along_high[c] <= 16'((17'(table6[c][2]) <<< 7)
                           + $signed({1'b0, frac_u6[c]}) * (17'(table6[c][3]) - 17'(table6[c][2])));
    end
    frac_v7 <= frac_v6;
    current7 <= current6;
    sof7 <= sof6;
    eol7 <= eol6;
    eof7 <= eof6;
  end

  // STAGE 8: BLEND ALONG THE CURRENT VALUE
  logic signed [23:0] blend [3];
  logic signed [8:0]  delta8 [3];
  logic        [9:0]  current8 [3];
  logic               valid8;
  logic               sof8;
  logic               eol8;
  logic               eof8;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend[c] = (24'(along_low[c]) <<< 7)
               + $signed({1'b0, frac_v7[c]}) * (24'(along_high[c]) - 24'(along_low[c]))
               + 24'sd8192;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      delta8[c] <= blend[c][22:14];
    end
    current8 <= current7;
    sof8 <= sof7;
    eol8 <= eol7;
    eof8 <= eof7;
  end

  // STAGE 9: ADD AND CLAMP
  logic signed [11:0] driven [3];
  logic        [9:0]  clamped [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      driven[c] = $signed({2'b00, current8[c]}) + 12'(delta8[c]);
      if (driven[c] < 0) begin
        clamped[c] = 10'd0;
      end else if (driven[c] > 12'sd1023) begin
        clamped[c] = 10'd1023;
      end else begin
        clamped[c] = driven[c][9:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_rgb <= {clamped[0], clamped[1], clamped[2]};
    out_sof <= sof8;
    out_eol <= eol8;
    out_eof <= eof8;
  end

  // VALID CHAIN
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid6 <= in_valid;
      valid7 <= valid6;
      valid8 <= valid7;
      out_valid <= valid8;
    end
  end

endmodule
