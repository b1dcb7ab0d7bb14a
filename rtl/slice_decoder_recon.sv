// MMAP prediction, inverse quantization and reconstruction of one colour component.
module slice_decoder_recon #(
  parameter int WIDTH = 10                    // 10 for Y, 11 for Co and Cg
) (
  input  logic             pipe_clk,
  input  logic             dequant,           // a pixel is in the dequantize stage
  input  logic             prepare,           // a pixel is in the prepare stage
  input  logic [10:0]      residual,
  input  logic [4:0]       qlevel,
  input  logic             first_line,
  input  logic             first_column,
  input  logic [WIDTH-1:0] above,
  input  logic [WIDTH-1:0] above_left,
  input  logic [WIDTH-1:0] left,              // stage-0 register
  output logic [WIDTH-1:0] value
);

  localparam logic signed [13:0] MIDPOINT = 14'sd1 <<< (WIDTH - 1);
  localparam logic signed [13:0] MAXIMUM = (14'sd1 <<< WIDTH) - 14'sd1;

  // INVERSE QUANTIZATION
  // The step is held to 13 bits. Any larger step clamps the result the same way.
  logic signed [27:0] step_full;
  logic signed [12:0] step;

  assign step_full = 28'($signed(residual)) <<< qlevel;

  always_comb begin
    if (step_full > 28'sd4095) begin
      step = 13'sd4095;
    end else if (step_full < -28'sd4096) begin
      step = -13'sd4096;
    end else begin
      step = step_full[12:0];
    end
  end

  logic signed [12:0] step_d;

  always_ff @(posedge pipe_clk) begin
    if (dequant) begin
      step_d <= step;
    end
  end

  // PREPARE STAGE
  // Everything that does not wait for the left neighbour is formed a cycle early.
  logic signed [13:0] b;
  logic signed [13:0] c;

  assign b = first_line ? MIDPOINT : {{(14 - WIDTH){1'b0}}, above};
  assign c = {{(14 - WIDTH){1'b0}}, above_left};

  function automatic logic [WIDTH-1:0] clamp(input logic signed [13:0] sum);
    if (sum < 0) begin
      return '0;
    end else if (sum > MAXIMUM) begin
      return MAXIMUM[WIDTH-1:0];
    end else begin
      return sum[WIDTH-1:0];
    end
  endfunction

  logic signed [13:0] step_q;
  logic [WIDTH-1:0]   b_value_q;              // clamp(b + step)
  logic signed [13:0] z_step_q;               // b - c + step
  logic signed [13:0] b_q;
  logic signed [13:0] c_q;
  logic               c_above_b_q;
  logic               c_below_b_q;
  logic               use_left_q;
  logic               use_above_q;

  always_ff @(posedge pipe_clk) begin
    if (prepare) begin
      step_q <= 14'(step_d);
      b_value_q <= clamp(b + 14'(step_d));
      z_step_q <= b - c + 14'(step_d);
      b_q <= b;
      c_q <= c;
      c_above_b_q <= c > b;
      c_below_b_q <= c < b;
      use_left_q <= first_line & ~first_column;
      use_above_q <= first_column;
    end
  end

  // RECONSTRUCTION
  // The median of a, b and a + b - c is chosen by comparisons alone. Each
  // candidate already holds the step and is clamped before the choice.
  logic signed [13:0] a;
  logic [WIDTH-1:0]   a_value;
  logic [WIDTH-1:0]   z_value;

  assign a = {{(14 - WIDTH){1'b0}}, left};
  assign a_value = clamp(a + step_q);
  assign z_value = clamp(a + z_step_q);

  always_comb begin
    if (use_above_q) begin
      value = b_value_q;
    end else if (use_left_q) begin
      value = a_value;
    end else if (a <= b_q) begin
      value = c_above_b_q ? a_value : (c_q < a ? b_value_q : z_value);
    end else begin
      value = c_q > a ? b_value_q : (c_below_b_q ? a_value : z_value);
    end
  end

endmodule
