// Reset synchronizer that asserts asynchronously and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_n_sync
);

  logic meta;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      reset_n_sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      reset_n_sync <= meta;
    end
  end

endmodule
