// Rate buffer of one slice: a circular SRAM and a show-ahead word stream.
module rate_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,

  // WRITE SIDE
  input  logic        rb_wr_valid,
  input  logic [63:0] rb_wr_data,
  output logic [8:0]  rb_level,
  output logic        rb_empty,
  input  logic        rb_starve,
  output logic        rb_starved,

  // WORD STREAM
  output logic        rb_word_valid,
  output logic [63:0] rb_word_data,
  output logic [1:0]  rb_word_count,
  input  logic        rb_word_pop
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;          // words in the SRAM
  logic        read_pending;    // read issued in the previous cycle
  logic [1:0]  ahead_count;
  logic [63:0] ahead_data [3];

  logic        pop;
  logic        read;
  logic        zero_fill;
  logic        ahead_load;
  logic [63:0] ahead_word;
  logic [1:0]  ahead_slot;
  logic [63:0] sram_rdata;

  // READ AND ZERO FILL
  assign pop = rb_word_pop & rb_word_valid;

  // The read-ahead and the word in flight never exceed three, so a read fits
  // when they hold at most two or a word leaves in this cycle.
  assign read = ~rb_wr_valid & ~frame_start & (stored != 9'd0)
                & (({1'b0, ahead_count} + {2'b0, read_pending} <= 3'd2) | pop);

  // A starved lane is given zero words one at a time, each only while the
  // buffer holds nothing at all, so real words are never overtaken.
  assign zero_fill = rb_starve & rb_empty & ~rb_wr_valid & ~frame_start;

  // SRAM
  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (rb_wr_valid | read),
    .we    (rb_wr_valid),
    .addr  (rb_wr_valid ? write_pointer : read_pointer),
    .wdata (rb_wr_data),
    .rdata (sram_rdata)
  );

  // POINTERS AND LEVELS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      read_pending <= 1'b0;
      rb_level <= 9'd0;
      rb_starved <= 1'b0;
    end else if (frame_start) begin
      write_pointer <= write_pointer + {7'd0, rb_wr_valid};
      read_pointer <= write_pointer;
      stored <= {8'd0, rb_wr_valid};
      read_pending <= 1'b0;
      rb_level <= {8'd0, rb_wr_valid};
      rb_starved <= 1'b0;
    end else begin
      read_pending <= read;
      rb_starved <= zero_fill;

      if (rb_wr_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end

      // A read never shares a cycle with a write, nor a zero fill with a
      // write, so each count moves by one at most.
      if (rb_wr_valid) begin
        stored <= stored + 9'd1;
      end else if (read) begin
        stored <= stored - 9'd1;
      end

      if ((rb_wr_valid | zero_fill) & ~pop) begin
        rb_level <= rb_level + 9'd1;
      end else if (pop & ~(rb_wr_valid | zero_fill)) begin
        rb_level <= rb_level - 9'd1;
      end
    end
  end

  assign rb_empty = (rb_level == 9'd0);

  // READ-AHEAD
  // Shift register with the head in slot 0. Read data lasts one cycle, so
  // it is captured whatever the pipeline does.
  assign ahead_load = (read_pending | zero_fill) & ~frame_start;
  assign ahead_word = zero_fill ? 64'd0 : sram_rdata;
  assign ahead_slot = ahead_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      ahead_count <= 2'd0;
    end else begin
      ahead_count <= ahead_count - {1'b0, pop} + {1'b0, ahead_load};
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_load && ahead_slot == 2'd0) begin
      ahead_data[0] <= ahead_word;
    end else if (pop) begin
      ahead_data[0] <= ahead_data[1];
    end
    if (ahead_load && ahead_slot == 2'd1) begin
      ahead_data[1] <= ahead_word;
    end else if (pop) begin
      ahead_data[1] <= ahead_data[2];
    end
    if (ahead_load && ahead_slot == 2'd2) begin
      ahead_data[2] <= ahead_word;
    end
  end

  assign rb_word_valid = (ahead_count != 2'd0);
  assign rb_word_data = ahead_data[0];
  assign rb_word_count = ahead_count;

endmodule
