// Unit testbench of rate_buffer: order, level, read-ahead, flush and zero fill.
module rate_buffer_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        frame_start = 1'b0;
  logic        rb_wr_valid = 1'b0;
  logic [63:0] rb_wr_data = '0;
  logic [8:0]  rb_level;
  logic        rb_empty;
  logic        rb_starve = 1'b0;
  logic        rb_starved;
  logic        rb_word_valid;
  logic [63:0] rb_word_data;
  logic [1:0]  rb_word_count;
  logic        rb_word_pop = 1'b0;

  rate_buffer dut (.*);

  always #5 clk = ~clk;

  // REFERENCE
  logic [63:0] expected [$];
  int          errors = 0;
  int          popped = 0;
  int          zeros = 0;
  int          max_level = 0;
  int          cycle = 0;
  int          write_percent = 50;
  int          pop_percent = 50;
  logic [63:0] next_word = 64'h1000_0000_0000_0001;
  logic [1:0]  count_before;
  logic        pop_before;
  logic        flush_before;

  task automatic fail(input string what);
    errors++;
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Drive on the falling edge, check on the rising one.
  always @(negedge clk) begin
    cycle++;
    rb_wr_valid = 1'b0;
    rb_word_pop = 1'b0;
    if (!rst && !frame_start) begin
      if (rb_level < 9'd256 && $urandom_range(99) < write_percent) begin
        rb_wr_valid = 1'b1;
        rb_wr_data = next_word;
        next_word = next_word * 64'd6364136223846793005 + 64'd1442695040888963407;
      end
      if (rb_word_valid && $urandom_range(99) < pop_percent) begin
        rb_word_pop = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (rb_level != 9'(expected.size())) begin
        fail($sformatf("level %0d, expected %0d", rb_level, expected.size()));
      end
      if (rb_empty != (expected.size() == 0)) begin
        fail("rb_empty disagrees with the stored words");
      end
      if (rb_word_valid != (rb_word_count != 2'd0)) begin
        fail("rb_word_valid disagrees with rb_word_count");
      end
      if (int'(rb_level) > max_level) begin
        max_level = int'(rb_level);
      end
      // A word counted in the read-ahead stays there until it is taken.
      if (!flush_before && int'(rb_word_count) + int'(pop_before) < int'(count_before)) begin
        fail("read-ahead lost a word");
      end
      if (rb_starved) begin
        zeros++;
      end
      if (rb_word_pop) begin
        if (expected.size() == 0) begin
          fail("pop with nothing stored");
        end else if (rb_word_data != expected[0]) begin
          fail($sformatf("word %0d is %h, expected %h", popped, rb_word_data, expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        popped++;
      end
      if (frame_start) begin
        expected.delete();
      end
      if (rb_wr_valid) begin
        expected.push_back(rb_wr_data);
      end
      if (rb_starve && rb_empty && !rb_wr_valid && !frame_start) begin
        expected.push_back(64'd0);
      end
    end
    count_before <= rb_word_count;
    pop_before <= rb_word_pop;
    flush_before <= frame_start;
  end

  // PHASES
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    write_percent = 0;
    pop_percent = 100;
    while (!rb_empty) begin
      @(posedge clk);
    end
    run_cycles(2);
  endtask

  initial begin
    run_cycles(4);
    @(negedge clk);
    rst = 1'b0;

    // balanced traffic
    run_cycles(3000);

    // fill to the top, then empty
    write_percent = 100;
    pop_percent = 0;
    run_cycles(400);
    if (max_level != 256) begin
      fail($sformatf("filled to %0d words, expected 256", max_level));
    end
    pop_percent = 100;
    write_percent = 0;
    run_cycles(400);
    if (!rb_empty) begin
      fail("not empty after draining");
    end

    // bursts of writes against a slow reader
    write_percent = 90;
    pop_percent = 20;
    run_cycles(2000);
    write_percent = 10;
    pop_percent = 95;
    run_cycles(2000);

    // flush at a frame start with a write in the same cycle
    write_percent = 60;
    pop_percent = 40;
    run_cycles(200);
    @(negedge clk);
    #1;
    frame_start = 1'b1;
    rb_wr_valid = 1'b1;
    rb_wr_data = 64'hf00d_0000_0000_0001;
    @(negedge clk);
    frame_start = 1'b0;
    run_cycles(500);

    // starved lane gets zero words
    drain();
    rb_starve = 1'b1;
    pop_percent = 70;
    run_cycles(200);
    if (zeros == 0) begin
      fail("no zero word while starved");
    end
    rb_starve = 1'b0;
    write_percent = 50;
    pop_percent = 50;
    run_cycles(1000);
    drain();

    $display("popped %0d words, %0d zero words, %0d errors", popped, zeros, errors);
    if (errors == 0 && popped > 3000) begin
      $display("PASS rate_buffer_tb");
    end else begin
      $display("FAIL rate_buffer_tb");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL rate_buffer_tb: watchdog");
    $finish;
  end

endmodule
