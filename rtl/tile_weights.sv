// Position of the stage-0 pixel inside its 8 x 8 tile, shared by both lanes.
module tile_weights (
  input  logic       clk,
  input  logic       rec_valid,
  input  logic [2:0] rec_x,             // low bits of the stage-0 position
  input  logic [2:0] rec_y,
  input  logic       rec_eol,
  input  logic       rec_eof,
  input  logic       rec_load,
  output logic [2:0] fx,
  output logic [2:0] fy
);

  // NEXT POSITION
  // The pixel that loads next follows the one in stage 0 in raster order. An
  // empty stage 0 or an end-of-frame pixel means the next one opens a frame.
  logic first;

  assign first = ~rec_valid | rec_eof;

  // STAGE-0 REGISTERS
  // rec_load is low during a stall, so these hold with the pipeline.
  always_ff @(posedge clk) begin
    if (rec_load) begin
      fx <= (first | rec_eol) ? 3'd0 : rec_x + 3'd1;
      fy <= first ? 3'd0 : (rec_eol ? rec_y + 3'd1 : rec_y);
    end
  end

endmodule
