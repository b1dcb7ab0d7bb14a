// Frame-store write-back of the demura output and the per-frame overdrive decision.
module frame_writeback (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        frame_start,
  input  logic        cfg_overdrive_en,
  input  logic        cfg_applied,
  input  logic        cfg_error,        // the image taken at the boundary was refused
  input  logic [27:0] cfg_fs_base0,
  input  logic [27:0] cfg_fs_base1,
  input  logic        in_valid,         // demura stage 5, lane 0
  input  logic [29:0] in_rgb0,
  input  logic [29:0] in_rgb1,
  output logic        fs_wr_valid,
  input  logic        fs_wr_ready,
  output logic [27:0] fs_wr_addr,
  output logic [63:0] fs_wr_data,
  output logic        wb_stall_req,
  output logic        wb_idle,
  output logic        od_active,        // overdrive active in this frame
  output logic [27:0] read_base         // previous frame's region
);

  // FRAME STATE
  // Frame n writes fs_base[n mod 2]. Overdrive needs the frame before to have
  // been written and no image applied between them. A refused image keeps
  // the old configuration, so it does not count as applied.
  logic frame_odd;                      // n mod 2 of the current frame
  logic write_en;                       // this frame is written back
  logic applied;                        // an image was applied since frame_start
  logic applied_now;

  assign applied_now = applied | (cfg_applied & ~cfg_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_odd <= 1'b1;
      write_en <= 1'b0;
      applied <= 1'b0;
      od_active <= 1'b0;
    end else if (frame_start) begin
      frame_odd <= ~frame_odd;
      write_en <= cfg_overdrive_en;
      applied <= 1'b0;
      od_active <= cfg_overdrive_en & write_en & ~applied_now;
      read_base <= frame_odd ? cfg_fs_base1 : cfg_fs_base0;
    end else begin
      applied <= applied_now;
    end
  end

  // WRITE QUEUE
  localparam int Depth = 4;

  logic [59:0] queue [Depth];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  assign push = write_en & ~stall & in_valid;
  assign pop = fs_wr_valid & fs_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        queue[tail] <= {in_rgb1, in_rgb0};
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      fs_wr_addr <= frame_odd ? cfg_fs_base0 : cfg_fs_base1;
    end else if (pop) begin
      fs_wr_addr <= fs_wr_addr + 28'd8;
    end
  end

  assign fs_wr_valid = (count != 3'd0) & ~rst;
  assign fs_wr_data = {4'd0, queue[head]};
  assign wb_idle = count == 3'd0;

  // A push in the next cycle must find a free entry even if nothing leaves.
  assign wb_stall_req = write_en & ({1'b0, count} + {3'd0, push} >= 4'(Depth));

endmodule
