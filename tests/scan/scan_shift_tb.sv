// Shifts a pseudo-random pattern through every scan chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time HALF_PERIOD = 5ns;
  localparam int REPORTS_PER_CHAIN = 3;

  // DUT PORTS
  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          strm_valid = 1'b0;
  logic          strm_ready;
  logic [63:0]   strm_data = '0;
  logic          strm_sof = 1'b0;
  logic          cal_req_valid;
  logic          cal_req_ready = 1'b0;
  logic [27:0]   cal_req_addr;
  logic          cal_rsp_valid = 1'b0;
  logic          cal_rsp_ready;
  logic [127:0]  cal_rsp_data = '0;
  logic          fs_rd_req_valid;
  logic          fs_rd_req_ready = 1'b0;
  logic [27:0]   fs_rd_req_addr;
  logic          fs_rd_rsp_valid = 1'b0;
  logic          fs_rd_rsp_ready;
  logic [63:0]   fs_rd_rsp_data = '0;
  logic          fs_wr_valid;
  logic          fs_wr_ready = 1'b0;
  logic [27:0]   fs_wr_addr;
  logic [63:0]   fs_wr_data;
  logic          pix_valid;
  logic          pix_ready = 1'b0;
  logic [59:0]   pix_data;
  logic          pix_sof;
  logic          pix_eol;
  logic [15:0]   ring_data_in = '0;
  logic          ring_shift = 1'b0;
  logic          ring_commit = 1'b0;
  logic [15:0]   ring_data_out;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  arbutus_dsc dut (.*);

  // SHIFT CLOCKS
  // Both clocks run at 100 MHz in phase, and no chain crosses between them.
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // PATTERN
  logic [15:0] pattern [SHIFTS];
  int unsigned pattern_seed;
  int out_errors [CHAINS];
  int out_checked [CHAINS];
  int flop_errors [CHAINS];

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CHECKS
  // After k shifts, flop p holds the bit shifted in at shift k-1-p, inverted
  // as its position says, and shows it inverted once more at QN.
  task automatic check_flop(int chain, int position, bit inverted, logic qn, int shifts, string name);
    logic expected;
    expected = pattern[shifts - 1 - position][chain] ^ inverted ^ 1'b1;
    if (qn !== expected) begin
      flop_errors[chain]++;
      if (flop_errors[chain] <= REPORTS_PER_CHAIN) begin
        $error("chain %0d position %0d (%s): QN is %b after %0d shifts, expected %b",
               chain, position, name, qn, shifts, expected);
      end
    end
  endtask

  // scan_out after k shifts returns the bit shifted in at shift k - length.
  task automatic check_scan_out(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index;
      logic expected;
      bit_index = shifts - CHAIN_LENGTH[chain];
      if (bit_index < 0) continue;
      expected = pattern[bit_index][chain] ^ SCAN_OUT_INVERTED[chain];
      out_checked[chain]++;
      if (scan_out[chain] !== expected) begin
        out_errors[chain]++;
        if (out_errors[chain] <= REPORTS_PER_CHAIN) begin
          $error("chain %0d (%s, %0d flops): scan_out bit %0d is %b, expected %b",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], bit_index, scan_out[chain], expected);
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    int unsigned state;
    int failed_chains;

    if (!$value$plusargs("pattern_seed=%d", pattern_seed)) pattern_seed = 1;
    state = pattern_seed == 0 ? 32'h1 : pattern_seed;
    foreach (pattern[shift]) begin
      state = xorshift(state);
      pattern[shift] = state[23:8];
    end
    $display("scan_shift: %0d chains, %0d shifts, pattern seed %0d", CHAINS, SHIFTS, pattern_seed);

    scan_in = pattern[0];
    for (int shifts = 1; shifts <= SHIFTS; shifts++) begin
      @(posedge clk);
      #1ns;
      scan_in = shifts < SHIFTS ? pattern[shifts] : '0;
      #(2 * HALF_PERIOD - 2ns);
      check_scan_out(shifts);
      if (shifts > SHIFTS - SNAPSHOTS) check_flops(shifts);
    end

    // SUMMARY
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d %8s %5d flops, %5d scan_out bits checked, %0d wrong, %0d flop reads wrong",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], out_checked[chain], out_errors[chain],
               flop_errors[chain]);
      if (out_errors[chain] != 0 || flop_errors[chain] != 0 || out_checked[chain] == 0) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains wrong", failed_chains, CHAINS);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
