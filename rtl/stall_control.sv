// Registered pipeline stall, replicated by region.
module stall_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       pix_ready,
  input  logic [1:0] dec_stall_req,
  input  logic       cal_stall_req,
  input  logic       prefetch_stall_req,
  input  logic       wb_stall_req,
  output logic [7:0] stall_q
);

  logic       stall_next;
  logic [7:0] stall_q_reg;

  // The stall is forced low in reset so that the gated pipeline clocks run
  // and the synchronous reset reaches every pipeline register.
  assign stall_next = ~rst & (~pix_ready | (|dec_stall_req) | cal_stall_req | prefetch_stall_req | wb_stall_req);

  // REPLICAS
  // Eight equal flops, one for each region's clock gates. Synthesis is told
  // to keep them apart.
  always_ff @(posedge clk) begin
    stall_q_reg <= {8{stall_next}};
  end

  assign stall_q = stall_q_reg;

endmodule
