// Configuration ring segment, commit handshake and the core's active configuration.
module config_ring (
  // RING SIDE
  input  logic            ring_clk,
  input  logic            ring_rst,
  input  logic [15:0]     ring_data_in,
  input  logic            ring_shift,
  input  logic            ring_commit,
  output logic [15:0]     ring_data_out,

  // CORE SIDE
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            boundary_open,
  input  logic            stream_error,
  input  logic            frame_active,

  output logic            cfg_valid,
  output logic            cfg_demura_en,
  output logic            cfg_overdrive_en,
  output logic [10:0]     cfg_slice_width,
  output logic [11:0]     cfg_frame_height,
  output logic [13:0]     cfg_rc_model_size,
  output logic [14*14-1:0] cfg_rc_threshold,
  output logic [15*4-1:0] cfg_rc_qp,
  output logic [27:0]     cfg_cal_base,
  output logic [27:0]     cfg_fs_base0,
  output logic [27:0]     cfg_fs_base1,
  output logic [243*8-1:0] cfg_od_table,
  output logic            cfg_hold,
  output logic            cfg_applied,
  output logic            cfg_error       // the image taken last was refused
);

  localparam int ImageBits = 2 + 11 + 12 + 14 + 14 * 14 + 15 * 4 + 3 * 28 + 243 * 8;

  // RING SEGMENT
  logic [149:0][15:0] chain;
  logic [15:0]        status_shift;   // register 150
  logic               shift_clk;
  logic               commit_valid;
  logic               commit_accept;
  logic               commit_refuse;
  logic               request;
  logic               acknowledge_sync;
  logic               pending;
  logic               commit_refused;
  logic               image_ok;
  logic [15:0]        status;
  logic [3:0]         core_status_sync;

  // Registers 0 to 149 only move while shifting. The gate also opens in
  // reset, which clears them synchronously.
  clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (ring_rst) begin
      chain <= '0;
    end else begin
      chain[149:1] <= chain[148:0];
      chain[0] <= ring_data_in;
    end
  end

  // Register 150 takes the status whenever the ring is not shifting.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_shift <= 16'd0;
    end else if (ring_shift) begin
      status_shift <= chain[149];
    end else begin
      status_shift <= status;
    end
  end

  assign ring_data_out = status_shift;

  // COMMIT
  assign pending = request | acknowledge_sync;
  assign commit_valid = ring_commit & ~ring_shift & ~ring_rst;
  assign commit_accept = commit_valid & ~pending;
  assign commit_refuse = commit_valid & pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      commit_refused <= 1'b0;
    end else begin
      if (commit_accept) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      if (commit_refuse) begin
        commit_refused <= 1'b1;
      end else if (commit_accept) begin
        commit_refused <= 1'b0;
      end
    end
  end

  // IMAGE LIMITS
  // Checked in the slow ring clock at the commit, so the core only sees the
  // verdict as one more bit of the update register.
  function automatic logic multiple_of_3(input logic [10:0] value);
    logic [1:0] residue;
    residue = 2'd0;
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      case ({residue, value[bit_index]})
        3'b000: residue = 2'd0;
        3'b001: residue = 2'd1;
        3'b010: residue = 2'd2;
        3'b011: residue = 2'd0;
        3'b100: residue = 2'd1;
        default: residue = 2'd2;
      endcase
    end
    return residue == 2'd0;
  endfunction

  logic [10:0] slice_width;
  logic [11:0] frame_height;
  logic [13:0] rc_model_size;
  logic [59:0] rc_qp;
  logic        qp_ok;

  assign slice_width = chain[1][10:0];
  assign frame_height = chain[2][11:0];
  assign rc_model_size = chain[3][13:0];
  assign rc_qp = {chain[21][11:0], chain[20], chain[19], chain[18]};

  always_comb begin
    qp_ok = 1'b1;
    for (int level = 0; level < 15; level++) begin
      if (rc_qp[4 * level +: 4] > 4'd11) begin
        qp_ok = 1'b0;
      end
    end
  end

  assign image_ok = (slice_width >= 11'd48) & (slice_width <= 11'd1920)
                    & (slice_width[2:0] == 3'd0) & multiple_of_3(slice_width)
                    & (frame_height >= 12'd8) & (frame_height <= 12'd3840) & (frame_height[2:0] == 3'd0)
                    & (rc_model_size >= 14'd1024) & (rc_model_size <= 14'd8192)
                    & qp_ok
                    & (chain[22][3:0] == 4'd0)
                    & (chain[24][2:0] == 3'd0)
                    & (chain[26][2:0] == 3'd0);

  // UPDATE REGISTER
  // No reset, so a ring reset leaves the committed image for the core.
  logic                 update_clk;
  logic [ImageBits-1:0] update_image;
  logic                 update_ok;
  logic [ImageBits-1:0] chain_image;
  logic [243*8-1:0]     od_bytes;

  for (genvar byte_index = 0; byte_index < 243; byte_index++) begin : g_od_byte
    assign od_bytes[8 * byte_index +: 8] = chain[28 + byte_index / 2][8 * (byte_index % 2) +: 8];
  end

  assign chain_image = {
    od_bytes,
    chain[27][11:0], chain[26],
    chain[25][11:0], chain[24],
    chain[23][11:0], chain[22],
    rc_qp,
    chain[17][13:0], chain[16][13:0], chain[15][13:0], chain[14][13:0], chain[13][13:0],
    chain[12][13:0], chain[11][13:0], chain[10][13:0], chain[9][13:0], chain[8][13:0],
    chain[7][13:0], chain[6][13:0], chain[5][13:0], chain[4][13:0],
    rc_model_size,
    frame_height,
    slice_width,
    chain[0][1:0]
  };

  clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_image <= chain_image;
    update_ok <= image_ok;
  end

  // HANDSHAKE TO THE CORE
  // The request crosses through a synchronizer. The update register is held
  // data while the request is up, and is only sampled behind it.
  logic request_sync;
  logic acknowledge;
  logic apply;
  logic active_clk;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign cfg_hold = request_sync & ~acknowledge;
  assign apply = cfg_hold & boundary_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (apply) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ACTIVE CONFIGURATION
  // The values keep no reset. cfg_valid alone says whether they hold an image.
  logic [ImageBits-1:0] active_image;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply & update_ok),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_image <= update_image;
  end

  assign {
    cfg_od_table,
    cfg_fs_base1,
    cfg_fs_base0,
    cfg_cal_base,
    cfg_rc_qp,
    cfg_rc_threshold,
    cfg_rc_model_size,
    cfg_frame_height,
    cfg_slice_width,
    cfg_overdrive_en,
    cfg_demura_en
  } = active_image;

  // CORE STATUS
  logic stream_error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_applied <= 1'b0;
      cfg_error <= 1'b0;
      stream_error_seen <= 1'b0;
    end else begin
      cfg_applied <= apply;
      if (apply && update_ok) begin
        cfg_valid <= 1'b1;
      end
      if (apply) begin
        cfg_error <= ~update_ok;
      end
      if (stream_error) begin
        stream_error_seen <= 1'b1;
      end else if (apply) begin
        stream_error_seen <= 1'b0;
      end
    end
  end

  // STATUS REGISTER
  // Each core bit is a level and is synchronized on its own.
  sync_cell u_config_error_sync (
    .clk (ring_clk),
    .d   (cfg_error),
    .q   (core_status_sync[0])
  );

  sync_cell u_stream_error_sync (
    .clk (ring_clk),
    .d   (stream_error_seen),
    .q   (core_status_sync[1])
  );

  sync_cell u_config_valid_sync (
    .clk (ring_clk),
    .d   (cfg_valid),
    .q   (core_status_sync[2])
  );

  sync_cell u_frame_active_sync (
    .clk (ring_clk),
    .d   (frame_active),
    .q   (core_status_sync[3])
  );

  assign status = {10'd0, core_status_sync[3:0], commit_refused, pending};

endmodule
