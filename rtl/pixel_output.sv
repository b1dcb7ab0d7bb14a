// Output register of the pixel port and the end-of-frame flag.
module pixel_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        pix_ready,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic [29:0] in_rgb0,
  input  logic [29:0] in_rgb1,
  output logic        pix_valid,
  output logic [59:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        out_frame_done
);

  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 10
  logic out_valid;
  logic out_eof;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    pix_data <= {in_rgb1, in_rgb0};
    // The sidebands upstream keep no reset, so they are qualified here to
    // leave the port's control outputs known from reset on.
    pix_sof <= in_sof & in_valid;
    pix_eol <= in_eol & in_valid;
    out_eof <= in_eof;
  end

  // A word held through a stall is offered again only once the stall ends.
  assign pix_valid = out_valid & ~stall & ~rst;

  // END OF FRAME
  logic ready_q;
  logic sent;

  assign sent = pix_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      out_frame_done <= 1'b0;
    end else begin
      ready_q <= pix_ready;
      if (frame_start) begin
        out_frame_done <= 1'b0;
      end else if (sent & out_eof) begin
        out_frame_done <= 1'b1;
      end
    end
  end

endmodule
