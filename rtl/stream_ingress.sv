// Stream input: skid buffer, slice routing to the rate buffers and frame sequencing.
module stream_ingress (
  input  logic        clk,
  input  logic        rst,

  // STREAM PORT
  input  logic        strm_valid,
  output logic        strm_ready,
  input  logic [63:0] strm_data,
  input  logic        strm_sof,

  // RATE BUFFERS
  output logic [1:0]  rb_wr_valid,
  output logic [63:0] rb_wr_data,     // shared by both buffers
  input  logic [8:0]  rb0_level,
  input  logic [8:0]  rb1_level,
  input  logic [1:0]  rb_empty,
  output logic [1:0]  rb_starve,

  // FRAME SEQUENCING
  input  logic [1:0]  dec_frame_done,
  input  logic [1:0]  dec_stall_req,
  input  logic [1:0]  stall,          // registered stall of each lane
  input  logic        out_frame_done,
  input  logic        wb_idle,
  input  logic        cfg_valid,
  input  logic        cfg_hold,
  output logic        frame_start,
  output logic        frame_active,
  output logic        boundary_open
);

  logic        head_valid;
  logic        head_sof;
  logic [63:0] head_data;
  logic        tail_valid;
  logic        tail_sof;
  logic [63:0] tail_data;
  logic        ready_q;
  logic        odd_word;        // the next word of the frame goes to RB1

  logic        accept;
  logic        pop;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        ready_if_taken;
  logic        ready_if_idle;
  logic        head_is_sof;
  logic        words_wanted;
  logic        target_full;
  logic        drop;
  logic        write;
  logic        sof_waiting;
  logic [1:0]  rb_full;

  // SKID BUFFER
  // strm_ready comes straight from a flop. It is set only when an entry will
  // still be free after this cycle, so a word taken on the next edge always
  // has a place.
  assign strm_ready = ready_q & ~rst;
  assign accept = strm_valid & strm_ready;

  // The next ready is found for both outcomes of strm_valid and selected
  // last, to keep the 380 ps input budget off the decision logic.
  assign head_valid_next = pop ? (tail_valid | accept) : (head_valid | accept);
  assign tail_valid_next = pop ? (tail_valid & accept) : (tail_valid | (head_valid & accept));
  assign ready_if_taken = pop ? ~tail_valid : ~head_valid;
  assign ready_if_idle = pop | ~(head_valid & tail_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= accept ? ready_if_taken : ready_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head_data <= tail_data;
      head_sof <= tail_sof;
    end else if (accept && (pop || !head_valid)) begin
      head_data <= strm_data;
      head_sof <= strm_sof;
    end
    if (accept && (pop ? tail_valid : head_valid)) begin
      tail_data <= strm_data;
      tail_sof <= strm_sof;
    end
  end

  // WORD ROUTING
  // A rate buffer counts as full at 256 words, read-ahead included, so its
  // SRAM can always take the word written while the level is below that.
  assign rb_full = {rb1_level >= 9'd256, rb0_level >= 9'd256};

  assign head_is_sof = head_valid & head_sof;
  assign words_wanted = frame_active & ~(&dec_frame_done);
  assign target_full = odd_word ? rb_full[1] : rb_full[0];

  assign drop = ~rst & head_valid & ~head_sof & ~words_wanted;
  assign write = ~rst & head_valid & ~head_sof & words_wanted & ~target_full;
  assign pop = drop | write | frame_start;

  assign rb_wr_valid[0] = frame_start | (write & ~odd_word);
  assign rb_wr_valid[1] = write & odd_word;
  assign rb_wr_data = head_data;

  // FRAME STATE
  // The start is decided a cycle ahead so that frame_start, which reaches
  // every unit, comes straight from a flop. The first word stays at the head
  // meanwhile, and the boundary closes so that no image is applied under it.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= ~frame_start & head_is_sof & ~frame_active & wb_idle & cfg_valid & ~cfg_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      odd_word <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      odd_word <= 1'b1;
    end else begin
      if (out_frame_done) begin
        frame_active <= 1'b0;
      end
      if (write) begin
        odd_word <= ~odd_word;
      end
    end
  end

  assign boundary_open = head_is_sof & ~frame_active & wb_idle & ~frame_start;

  // STARVED LANES
  // With a corrupt stream one lane can run dry while the other buffer is
  // full, or the next frame's first word waits while the lanes still decode.
  // The empty buffer then feeds zero words so that the frame can finish.
  assign sof_waiting = head_is_sof & words_wanted;

  // Zero words go only to a lane that is held for want of data. A lane that
  // merely reads ahead at the end of a frame would otherwise flag a clean
  // stream as corrupt. The request counts as want of data only while the lane
  // is stalled. In phase 1 it counts a padding word that may not be needed,
  // and only the stalled phase 2 or fill knows the exact count.
  assign rb_starve[0] = words_wanted & stall[0] & dec_stall_req[0] & ~dec_frame_done[0] & rb_empty[0] & (rb_full[1] | sof_waiting);
  assign rb_starve[1] = words_wanted & stall[1] & dec_stall_req[1] & ~dec_frame_done[1] & rb_empty[1] & (rb_full[0] | sof_waiting);

endmodule
