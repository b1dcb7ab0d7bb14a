// YCoCg-R to 10-bit RGB conversion of the stage-0 pixel into stage 1.
module color_convert (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [31:0] rec_pix,
  input  logic        rec_sof,
  input  logic        rec_eol,
  input  logic        rec_eof,
  output logic        cc_valid,
  output logic [29:0] cc_rgb,
  output logic        cc_sof,
  output logic        cc_eol,
  output logic        cc_eof
);

  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // INVERSE TRANSFORM
  // The chain t, G, B, R is written out as flat sums, so that no result waits
  // for another. Only the final values are clamped.
  logic signed [13:0] y;
  logic signed [13:0] co;
  logic signed [13:0] cg;
  logic signed [13:0] half_co;
  logic signed [13:0] half_cg;
  logic signed [13:0] red;
  logic signed [13:0] green;
  logic signed [13:0] blue;

  assign y = {4'd0, rec_pix[31:22]};
  assign co = {3'd0, rec_pix[21:11]} - 14'sd1024;
  assign cg = {3'd0, rec_pix[10:0]} - 14'sd1024;
  assign half_co = co >>> 1;
  assign half_cg = cg >>> 1;

  assign green = y + cg - half_cg;
  assign blue = y - half_cg - half_co;
  assign red = y - half_cg + co - half_co;

  function automatic logic [9:0] clamp10(input logic signed [13:0] value);
    if (value < 0) begin
      return 10'd0;
    end else if (value > 14'sd1023) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  // STAGE 1
  always_ff @(posedge clk) begin
    if (rst) begin
      cc_valid <= 1'b0;
    end else if (!stall) begin
      cc_valid <= rec_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rec_valid) begin
      cc_rgb <= {clamp10(red), clamp10(green), clamp10(blue)};
      cc_sof <= rec_sof;
      cc_eol <= rec_eol;
      cc_eof <= rec_eof;
    end
  end

endmodule
