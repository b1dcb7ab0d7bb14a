// Chip-enable duty and input toggles of the nine SRAMs, counted beside the testbench.
module sram_activity_counter #(
  parameter string NAME = "",
  parameter int    DATA_WIDTH = 64
) (
  input logic                  clk,
  input logic                  macro_clk,              // the macro's own clock pin, behind any gate
  input logic                  rst,
  input logic                  ce,
  input logic                  we,
  input logic [7:0]            addr,
  input logic [DATA_WIDTH-1:0] wdata
);

  longint unsigned cycles;
  longint unsigned ce_cycles;
  longint unsigned write_cycles;
  longint unsigned idle_moves;
  longint unsigned idle_addr_toggles;
  longint unsigned idle_wdata_toggles;
  longint unsigned busy_addr_toggles;
  longint unsigned busy_wdata_toggles;
  longint unsigned unknown_cycles;          // ce, we, addr or wdata holds an X or Z bit
  longint unsigned macro_edges;

  bit                    counting;
  logic [7:0]            addr_before;
  logic [DATA_WIDTH-1:0] wdata_before;

  // SAMPLING
  // The pins are read in the active region of the clock edge, before any
  // register of the edge updates, so the values are those the macro samples.
  // A change to or from X counts as a toggle.
  always @(posedge clk) begin
    int addr_toggles;
    int wdata_toggles;

    if (rst === 1'b0) begin
      counting = 1'b1;
    end

    addr_toggles = 0;
    wdata_toggles = 0;
    for (int i = 0; i < 8; i++) begin
      addr_toggles += int'(addr[i] !== addr_before[i]);
    end
    for (int i = 0; i < DATA_WIDTH; i++) begin
      wdata_toggles += int'(wdata[i] !== wdata_before[i]);
    end

    if (counting) begin
      cycles++;
      if ($isunknown({ce, we, addr, wdata})) begin
        unknown_cycles++;
      end
      if (ce === 1'b1) begin
        ce_cycles++;
        if (we === 1'b1) begin
          write_cycles++;
        end
        busy_addr_toggles += addr_toggles;
        busy_wdata_toggles += wdata_toggles;
      end else begin
        if (addr_toggles + wdata_toggles > 0) begin
          idle_moves++;
        end
        idle_addr_toggles += addr_toggles;
        idle_wdata_toggles += wdata_toggles;
      end
    end

    addr_before = addr;
    wdata_before = wdata;
  end

  // MACRO CLOCK EDGES
  // Counted from the same edge as the cycles, since both blocks read the
  // reset's value from before the edge.
  bit edge_counting;

  always @(posedge macro_clk) begin
    if (rst === 1'b0) begin
      edge_counting = 1'b1;
    end
    if (edge_counting) begin
      macro_edges++;
    end
  end

  // REPORT
  function automatic void report();
    $display("SRAM %s cycles %0d ce %0d we %0d idle_moves %0d idle_addr_toggles %0d idle_wdata_toggles %0d busy_addr_toggles %0d busy_wdata_toggles %0d unknown %0d macro_edges %0d",
             NAME, cycles, ce_cycles, write_cycles, idle_moves, idle_addr_toggles, idle_wdata_toggles,
             busy_addr_toggles, busy_wdata_toggles, unknown_cycles, macro_edges);
  endfunction

endmodule

// Elaborated as a second top-level module beside the testbench. Counting
// starts on the first clock edge at which the core's synchronous reset is low
// and runs to the end of the simulation, so a later core reset is counted.
module sram_activity_probe;

  // RATE BUFFERS
  sram_activity_counter #(.NAME("u_rb0.u_sram"), .DATA_WIDTH(64)) u_rb0 (
    .clk   (arbutus_dsc_tb.dut.u_rb0.u_sram.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_rb0.u_sram.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_rb0.u_sram.ce),
    .we    (arbutus_dsc_tb.dut.u_rb0.u_sram.we),
    .addr  (arbutus_dsc_tb.dut.u_rb0.u_sram.addr),
    .wdata (arbutus_dsc_tb.dut.u_rb0.u_sram.wdata)
  );

  sram_activity_counter #(.NAME("u_rb1.u_sram"), .DATA_WIDTH(64)) u_rb1 (
    .clk   (arbutus_dsc_tb.dut.u_rb1.u_sram.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_rb1.u_sram.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_rb1.u_sram.ce),
    .we    (arbutus_dsc_tb.dut.u_rb1.u_sram.we),
    .addr  (arbutus_dsc_tb.dut.u_rb1.u_sram.addr),
    .wdata (arbutus_dsc_tb.dut.u_rb1.u_sram.wdata)
  );

  // LINE BUFFERS
  sram_activity_counter #(.NAME("u_dec0.u_line_sram"), .DATA_WIDTH(256)) u_dec0 (
    .clk   (arbutus_dsc_tb.dut.u_dec0.u_line_sram.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_dec0.u_line_sram.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_dec0.u_line_sram.ce),
    .we    (arbutus_dsc_tb.dut.u_dec0.u_line_sram.we),
    .addr  (arbutus_dsc_tb.dut.u_dec0.u_line_sram.addr),
    .wdata (arbutus_dsc_tb.dut.u_dec0.u_line_sram.wdata)
  );

  sram_activity_counter #(.NAME("u_dec1.u_line_sram"), .DATA_WIDTH(256)) u_dec1 (
    .clk   (arbutus_dsc_tb.dut.u_dec1.u_line_sram.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_dec1.u_line_sram.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_dec1.u_line_sram.ce),
    .we    (arbutus_dsc_tb.dut.u_dec1.u_line_sram.we),
    .addr  (arbutus_dsc_tb.dut.u_dec1.u_line_sram.addr),
    .wdata (arbutus_dsc_tb.dut.u_dec1.u_line_sram.wdata)
  );

  // CORNER ROWS
  sram_activity_counter #(.NAME("u_cal.u_corner_sram0"), .DATA_WIDTH(128)) u_corner0 (
    .clk   (arbutus_dsc_tb.dut.u_cal.u_corner_sram0.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_cal.u_corner_sram0.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_cal.u_corner_sram0.ce),
    .we    (arbutus_dsc_tb.dut.u_cal.u_corner_sram0.we),
    .addr  (arbutus_dsc_tb.dut.u_cal.u_corner_sram0.addr),
    .wdata (arbutus_dsc_tb.dut.u_cal.u_corner_sram0.wdata)
  );

  sram_activity_counter #(.NAME("u_cal.u_corner_sram1"), .DATA_WIDTH(128)) u_corner1 (
    .clk   (arbutus_dsc_tb.dut.u_cal.u_corner_sram1.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_cal.u_corner_sram1.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_cal.u_corner_sram1.ce),
    .we    (arbutus_dsc_tb.dut.u_cal.u_corner_sram1.we),
    .addr  (arbutus_dsc_tb.dut.u_cal.u_corner_sram1.addr),
    .wdata (arbutus_dsc_tb.dut.u_cal.u_corner_sram1.wdata)
  );

  sram_activity_counter #(.NAME("u_cal.u_corner_sram2"), .DATA_WIDTH(128)) u_corner2 (
    .clk   (arbutus_dsc_tb.dut.u_cal.u_corner_sram2.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_cal.u_corner_sram2.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_cal.u_corner_sram2.ce),
    .we    (arbutus_dsc_tb.dut.u_cal.u_corner_sram2.we),
    .addr  (arbutus_dsc_tb.dut.u_cal.u_corner_sram2.addr),
    .wdata (arbutus_dsc_tb.dut.u_cal.u_corner_sram2.wdata)
  );

  // FRAME PREFETCH
  sram_activity_counter #(.NAME("u_prefetch.u_pixel_sram0"), .DATA_WIDTH(128)) u_pixel0 (
    .clk   (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram0.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram0.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram0.ce),
    .we    (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram0.we),
    .addr  (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram0.addr),
    .wdata (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram0.wdata)
  );

  sram_activity_counter #(.NAME("u_prefetch.u_pixel_sram1"), .DATA_WIDTH(128)) u_pixel1 (
    .clk   (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram1.clk),
    .macro_clk (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram1.u_macro.clk),
    .rst   (arbutus_dsc_tb.dut.rst),
    .ce    (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram1.ce),
    .we    (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram1.we),
    .addr  (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram1.addr),
    .wdata (arbutus_dsc_tb.dut.u_prefetch.u_pixel_sram1.wdata)
  );

  // REPORT AT FINISH
  final begin
    u_rb0.report();
    u_rb1.report();
    u_dec0.report();
    u_dec1.report();
    u_corner0.report();
    u_corner1.report();
    u_corner2.report();
    u_pixel0.report();
    u_pixel1.report();
  end

endmodule
