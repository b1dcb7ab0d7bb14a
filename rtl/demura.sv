// Demura correction of one lane, with gain and offset interpolated from the tile corners.
module demura (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         cfg_demura_en,
  input  logic [2:0]   fx,              // stage 0
  input  logic [2:0]   fy,
  input  logic [251:0] corners,         // {c11, c01, c10, c00}, stage 0
  input  logic         cc_valid,
  input  logic [29:0]  cc_rgb,
  input  logic         cc_sof,
  input  logic         cc_eol,
  input  logic         cc_eof,
  output logic         pre_valid,       // a pixel is in stage 4
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eol,
  output logic         out_eof,
  output logic [29:0]  out_rgb
);

  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 1: BLEND ALONG X
  // The bilinear sum is taken as two blends, first along x in each corner
  // row and then along y. Each blend is 8 a + f (b - a), which equals
  // (8 - f) a + f b, so the result is the same as with the four weights.
  // Colour c (R, G, B) is field c of a corner and bits 29-10c : 20-10c of
  // the pixel.
  logic        [11:0] gain_corner [3][4];     // c00, c10, c01, c11
  logic signed [8:0]  offset_corner [3][4];
  logic signed [12:0] gain_step [3][2];       // top and bottom rows
  logic signed [9:0]  offset_step [3][2];
  logic signed [3:0]  fx_signed;
  logic        [14:0] gain_top [3];
  logic        [14:0] gain_bottom [3];
  logic signed [11:0] offset_top [3];
  logic signed [11:0] offset_bottom [3];
  logic        [2:0]  fy1;

  assign fx_signed = {1'b0, fx};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        gain_corner[c][k] = corners[63*k+21*c +: 12];
        offset_corner[c][k] = corners[63*k+21*c+12 +: 9];
      end
      for (int r = 0; r < 2; r++) begin
        gain_step[c][r] = $signed({1'b0, gain_corner[c][2*r+1]}) - $signed({1'b0, gain_corner[c][2*r]});
        offset_step[c][r] = 10'(offset_corner[c][2*r+1]) - 10'(offset_corner[c][2*r]);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      gain_top[c] <= 15'($signed({3'b000, gain_corner[c][0], 3'b000}) + 18'(fx_signed) * 18'(gain_step[c][0]));
      gain_bottom[c] <= 15'($signed({3'b000, gain_corner[c][2], 3'b000}) + 18'(fx_signed) * 18'(gain_step[c][1]));
      offset_top[c] <= 12'((14'(offset_corner[c][0]) <<< 3) + 14'(fx_signed) * 14'(offset_step[c][0]));
      offset_bottom[c] <= 12'((14'(offset_corner[c][2]) <<< 3) + 14'(fx_signed) * 14'(offset_step[c][1]));
    end
    fy1 <= fy;
  end

  // STAGE 2: BLEND ALONG Y, GAIN AND OFFSET
  // With demura off the gain is 1.0 and the offset 0, which gives out = p.
  logic signed [15:0] gain_rise [3];
  logic signed [12:0] offset_rise [3];
  logic signed [3:0]  fy_signed;
  logic signed [19:0] gain_sum [3];
  logic signed [16:0] offset_sum [3];
  logic        [11:0] gain [3];
  logic signed [8:0]  offset [3];
  logic        [9:0]  pixel2 [3];
  logic               valid2;
  logic               sof2;
  logic               eol2;
  logic               eof2;

  assign fy_signed = {1'b0, fy1};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      gain_rise[c] = $signed({1'b0, gain_bottom[c]}) - $signed({1'b0, gain_top[c]});
      offset_rise[c] = 13'(offset_bottom[c]) - 13'(offset_top[c]);
      gain_sum[c] = $signed({2'b00, gain_top[c], 3'b000}) + 20'(fy_signed) * 20'(gain_rise[c]) + 20'sd32;
      offset_sum[c] = (17'(offset_top[c]) <<< 3) + 17'(fy_signed) * 17'(offset_rise[c]) + 17'sd32;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      gain[c] <= cfg_demura_en ? gain_sum[c][17:6] : 12'd2048;
      offset[c] <= cfg_demura_en ? offset_sum[c][14:6] : 9'sd0;
      pixel2[c] <= cc_rgb[20-10*c +: 10];
    end
    sof2 <= cc_sof;
    eol2 <= cc_eol;
    eof2 <= cc_eof;
  end

  // STAGE 3: PARTIAL PRODUCTS
  logic        [15:0] product_low [3];
  logic        [15:0] product_high [3];
  logic signed [8:0]  offset3 [3];
  logic               valid3;
  logic               sof3;
  logic               eol3;
  logic               eof3;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      product_low[c] <= pixel2[c] * gain[c][5:0];
      product_high[c] <= pixel2[c] * gain[c][11:6];
      offset3[c] <= offset[c];
    end
    sof3 <= sof2;
    eol3 <= eol2;
    eof3 <= eof2;
  end

  // STAGE 4: PIXEL TIMES GAIN
  logic        [21:0] product [3];
  logic signed [8:0]  offset4 [3];
  logic               valid4;
  logic               sof4;
  logic               eol4;
  logic               eof4;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 3; c++) begin
      product[c] <= {6'd0, product_low[c]} + {product_high[c], 6'd0};
      offset4[c] <= offset3[c];
    end
    sof4 <= sof3;
    eol4 <= eol3;
    eof4 <= eof3;
  end

  // STAGE 5: OFFSET, ROUND AND CLAMP
  logic signed [23:0] rounded [3];
  logic signed [12:0] level [3];
  logic        [9:0]  corrected [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] = $signed({2'b00, product[c]}) + (24'(offset4[c]) <<< 11) + 24'sd1024;
      level[c] = rounded[c][23:11];
      if (level[c] < 0) begin
        corrected[c] = 10'd0;
      end else if (level[c] > 13'sd1023) begin
        corrected[c] = 10'd1023;
      end else begin
        corrected[c] = level[c][9:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_rgb <= {corrected[0], corrected[1], corrected[2]};
    out_sof <= sof4;
    out_eol <= eol4;
    out_eof <= eof4;
  end

  // VALID CHAIN
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid2 <= cc_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      out_valid <= valid4;
    end
  end

  assign pre_valid = valid4;

endmodule
