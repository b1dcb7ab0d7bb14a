// Four-state start from X: after both resets no control output may be X or Z.
`timescale 1ns/100fs
module reset_tb;

  localparam realtime CLK_HALF = 0.4715ns;
  localparam realtime RING_CLK_HALF = 5ns;
  localparam realtime RESET_TIME = 80ns;
  localparam int FIRST_CHECKED_EDGE = 5;
  localparam int CHECKED_CYCLES = 2000;
  localparam int REPORTS_PER_SIGNAL = 3;

  // DUT PORTS
  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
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
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  arbutus_dsc dut (.*);

  // CLOCKS
  always #CLK_HALF clk = ~clk;
  initial begin
    #3.3ns;
    forever #RING_CLK_HALF ring_clk = ~ring_clk;
  end

  // EDGES SINCE RELEASE
  int core_edges = -1;
  int ring_edges = -1;

  always @(posedge clk) if (core_edges >= 0) core_edges++;
  always @(posedge ring_clk) if (ring_edges >= 0) ring_edges++;
  always @(posedge rst_n) core_edges = 0;
  always @(posedge ring_rst_n) ring_edges = 0;

  // CHECKS
  // Outputs are sampled mid-cycle, from the fifth edge after the domain's
  // reset input rises, which is the first edge that can move a word.
  int reports [string];
  int unknown_samples = 0;
  int core_samples = 0;
  int ring_samples = 0;

  task automatic check(string name, logic [15:0] value, bit single);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reports.exists(name)) reports[name] = 0;
      reports[name]++;
      if (reports[name] <= REPORTS_PER_SIGNAL) begin
        $error("%s is %s at %.3f ns, %0d clk and %0d ring_clk edges after release",
               name, single ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime / 1ns,
               core_edges, ring_edges);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      core_samples++;
      check("strm_ready", 16'(strm_ready), 1'b1);
      check("cal_req_valid", 16'(cal_req_valid), 1'b1);
      check("cal_rsp_ready", 16'(cal_rsp_ready), 1'b1);
      check("fs_rd_req_valid", 16'(fs_rd_req_valid), 1'b1);
      check("fs_rd_rsp_ready", 16'(fs_rd_rsp_ready), 1'b1);
      check("fs_wr_valid", 16'(fs_wr_valid), 1'b1);
      check("pix_valid", 16'(pix_valid), 1'b1);
      check("pix_sof", 16'(pix_sof), 1'b1);
      check("pix_eol", 16'(pix_eol), 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= FIRST_CHECKED_EDGE) begin
      ring_samples++;
      check("ring_data_out", ring_data_out, 1'b0);
    end
  end

  // SEQUENCE
  initial begin
    #RESET_TIME;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (core_edges == FIRST_CHECKED_EDGE + CHECKED_CYCLES);
    @(negedge clk);
    @(negedge ring_clk);

    $display("four_state: %0d core samples of 9 outputs, %0d ring samples of ring_data_out, %0d unknown",
             core_samples, ring_samples, unknown_samples);
    foreach (reports[name]) begin
      $display("four_state: %s unknown in %0d samples", name, reports[name]);
    end
    if (unknown_samples != 0 || core_samples == 0 || ring_samples == 0) begin
      $error("four_state: FAIL");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
