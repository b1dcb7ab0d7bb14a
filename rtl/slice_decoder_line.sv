// Line-buffer control of one lane: previous-line read-ahead and current-line write-behind.
module slice_decoder_line (
  input  logic         clk,
  input  logic         pipe_clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         frame_start,
  input  logic         active,              // a frame is being decoded
  input  logic [7:0]   line_words,          // W / 8
  input  logic         prepare,             // a pixel is in the prepare stage
  input  logic [2:0]   pre_column,          // x mod 8
  input  logic         pre_below,           // that pixel is below the first line
  input  logic         recon,               // a pixel enters stage 0 unless stalled
  input  logic [10:0]  recon_x,
  input  logic         rec_valid,
  input  logic [2:0]   rec_column,
  input  logic [31:0]  rec_pix,
  output logic [31:0]  above,
  output logic [31:0]  above_left,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata
);

  // WRITE-BEHIND
  // Pixels 0 to 6 of a word wait here. Pixel 7 is still in stage 0 during the
  // write cycle, so the word is written straight from the registers.
  logic [6:0][31:0] waiting;
  logic             write_now;

  always_ff @(posedge pipe_clk) begin
    if (recon && rec_valid && rec_column != 3'd7) begin
      waiting[rec_column] <= rec_pix;
    end
  end

  assign write_now = recon & ~stall & (recon_x[2:0] == 3'd7);
  assign sram_wdata = {rec_pix, waiting};

  // READ-AHEAD
  // Two words of the line above are held: the word under the prepare stage and
  // the next one. A word is read only after it has been written.
  logic [1:0][255:0] entry;
  logic              fill_ptr;
  logic              use_ptr;
  logic [1:0]        slots;                 // entries held or in flight
  logic [8:0]        written;               // words written and not yet read
  logic [7:0]        read_word;
  logic              read_now;
  logic              read_data_valid;
  logic              pop;
  logic [31:0]       corner;                // pixel 7 of the previous word

  assign read_now = active & ~frame_start & ~write_now & (written != 9'd0) & (slots != 2'd2);
  assign pop = prepare & ~stall & pre_below & (pre_column == 3'd7);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_data_valid <= 1'b0;
      fill_ptr <= 1'b0;
      use_ptr <= 1'b0;
      slots <= 2'd0;
      written <= 9'd0;
      read_word <= 8'd0;
    end else begin
      sram_ce <= write_now | read_now;
      sram_we <= write_now;
      read_data_valid <= sram_ce & ~sram_we;
      if (read_data_valid) begin
        fill_ptr <= ~fill_ptr;
      end
      if (pop) begin
        use_ptr <= ~use_ptr;
      end
      slots <= slots + {1'b0, read_now} - {1'b0, pop};
      written <= written + {8'd0, write_now} - {8'd0, read_now};
      if (read_now) begin
        read_word <= (read_word == line_words - 8'd1) ? 8'd0 : read_word + 8'd1;
      end
    end
    sram_addr <= write_now ? recon_x[10:3] : read_word;
    if (read_data_valid) begin
      entry[fill_ptr] <= sram_rdata;
    end
    if (pop) begin
      corner <= entry[use_ptr][255:224];
    end
  end

  // PIXELS ABOVE
  logic [7:0][31:0] head;
  logic [2:0]       left_column;

  assign head = entry[use_ptr];
  assign left_column = pre_column - 3'd1;
  assign above = head[pre_column];
  assign above_left = (pre_column == 3'd0) ? corner : head[left_column];

endmodule
