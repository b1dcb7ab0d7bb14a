// Unit testbench of config_ring: shifting, status, commit handshake and image limits.
`timescale 1ns / 1ps
module config_ring_tb;

  logic              ring_clk = 1'b0;
  logic              ring_rst = 1'b1;
  logic [15:0]       ring_data_in = '0;
  logic              ring_shift = 1'b0;
  logic              ring_commit = 1'b0;
  logic [15:0]       ring_data_out;
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_en = 1'b0;
  logic              boundary_open = 1'b0;
  logic              stream_error = 1'b0;
  logic              frame_active = 1'b0;
  logic              cfg_valid;
  logic              cfg_demura_en;
  logic              cfg_overdrive_en;
  logic [10:0]       cfg_slice_width;
  logic [11:0]       cfg_frame_height;
  logic [13:0]       cfg_rc_model_size;
  logic [14*14-1:0]  cfg_rc_threshold;
  logic [15*4-1:0]   cfg_rc_qp;
  logic [27:0]       cfg_cal_base;
  logic [27:0]       cfg_fs_base0;
  logic [27:0]       cfg_fs_base1;
  logic [243*8-1:0]  cfg_od_table;
  logic              cfg_hold;
  logic              cfg_applied;
  logic              cfg_error;

  config_ring dut (.*);

  always #0.4715 clk = ~clk;
  initial begin
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  int errors = 0;
  int applied_pulses = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 12) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    if (cfg_applied) begin
      applied_pulses++;
    end
  end

  // IMAGES
  typedef logic [15:0] image_t [150];

  function automatic image_t random_image();
    image_t image;
    for (int index = 0; index < 150; index++) begin
      image[index] = 16'($urandom);
    end
    image[1] = 16'hf800 | 16'(24 * (2 + $urandom_range(78)));
    image[2] = 16'hf000 | 16'(8 * (1 + $urandom_range(479)));
    image[3] = 16'hc000 | 16'(1024 + $urandom_range(7168));
    for (int level = 0; level < 15; level++) begin
      image[18 + level / 4][4 * (level % 4) +: 4] = 4'($urandom_range(11));
    end
    image[22][3:0] = 4'd0;
    image[24][2:0] = 3'd0;
    image[26][2:0] = 3'd0;
    return image;
  endfunction

  // Compares every cfg output with the register map.
  task automatic check_outputs(input image_t image, input string label);
    logic [243*8-1:0] table_bytes;
    if (cfg_demura_en !== image[0][0] || cfg_overdrive_en !== image[0][1]) begin
      fail({label, ": control bits"});
    end
    if (cfg_slice_width !== image[1][10:0] || cfg_frame_height !== image[2][11:0] || cfg_rc_model_size !== image[3][13:0]) begin
      fail({label, ": sizes"});
    end
    for (int index = 0; index < 14; index++) begin
      if (cfg_rc_threshold[14 * index +: 14] !== image[4 + index][13:0]) begin
        fail($sformatf("%s: rc_threshold[%0d]", label, index));
      end
    end
    for (int level = 0; level < 15; level++) begin
      if (cfg_rc_qp[4 * level +: 4] !== image[18 + level / 4][4 * (level % 4) +: 4]) begin
        fail($sformatf("%s: rc_qp[%0d]", label, level));
      end
    end
    if (cfg_cal_base !== {image[23][11:0], image[22]} || cfg_fs_base0 !== {image[25][11:0], image[24]}
        || cfg_fs_base1 !== {image[27][11:0], image[26]}) begin
      fail({label, ": bases"});
    end
    for (int index = 0; index < 243; index++) begin
      table_bytes[8 * index +: 8] = (index % 2 == 0) ? image[28 + index / 2][7:0] : image[28 + index / 2][15:8];
    end
    if (cfg_od_table !== table_bytes) begin
      fail({label, ": od_table"});
    end
  endtask

  // RING HOST
  logic [15:0] status_read;

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Shifts 151 words. Register 150 goes out first, so the word read before
  // the first edge is the status.
  task automatic shift_image(input image_t image);
    @(negedge ring_clk);
    status_read = ring_data_out;
    for (int index = 150; index >= 0; index--) begin
      ring_shift = 1'b1;
      ring_data_in = (index == 150) ? 16'hdead : image[index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_data_in = 16'hx;
  endtask

  task automatic read_status();
    @(negedge ring_clk);
    status_read = ring_data_out;
  endtask

  task automatic commit();
    @(negedge ring_clk);
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit = 1'b0;
  endtask

  task automatic expect_status(input logic [5:0] value, input string label);
    ring_cycles(12);
    read_status();
    if (status_read !== {10'd0, value}) begin
      fail($sformatf("%s: status %b, expected %b", label, status_read[5:0], value));
    end
  endtask

  // Opens the boundary until the image is taken, and checks the single pulse.
  task automatic open_boundary();
    int applied_before = applied_pulses;
    int waited = 0;
    @(negedge clk);
    boundary_open = 1'b1;
    while (!cfg_applied && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    boundary_open = 1'b0;
    repeat (5) @(negedge clk);
    if (applied_pulses != applied_before + 1) begin
      fail($sformatf("%0d applied pulses at one boundary", applied_pulses - applied_before));
    end
    if (cfg_hold) begin
      fail("cfg_hold still high after the image was taken");
    end
  endtask

  image_t image_a;
  image_t image_b;
  image_t image_c;
  image_t bad;
  int     before_reset;

  // Each broken image is refused and leaves the active image alone.
  task automatic check_refused(input image_t image, input image_t active, input string label);
    shift_image(image);
    commit();
    ring_cycles(4);
    open_boundary();
    if (!cfg_valid || !cfg_error) begin
      fail({label, ": cfg_valid low or cfg_error low after a refused image"});
    end
    check_outputs(active, {label, " left the active image"});
    expect_status(6'b010100, {label, " refused"});
  endtask

  task automatic check_accepted(input image_t image, input string label);
    shift_image(image);
    commit();
    ring_cycles(4);
    open_boundary();
    check_outputs(image, label);
    if (cfg_error) begin
      fail({label, ": cfg_error after an accepted image"});
    end
    expect_status(6'b010000, {label, " accepted"});
  endtask

  initial begin
    image_a = random_image();
    image_b = random_image();
    image_c = random_image();
    repeat (20) @(posedge clk);
    rst = 1'b0;
    ring_cycles(3);
    ring_rst = 1'b0;

    // after reset
    expect_status(6'b000000, "reset");
    if (cfg_valid || cfg_hold) begin
      fail("cfg_valid or cfg_hold after reset");
    end

    // a commit waits for the boundary
    shift_image(image_a);
    expect_status(6'b000000, "shifted, no commit");
    commit();
    ring_cycles(3);
    if (!cfg_hold) begin
      fail("no cfg_hold after a commit");
    end
    expect_status(6'b000001, "pending");
    if (applied_pulses != 0 || cfg_valid) begin
      fail("applied without an open boundary");
    end
    open_boundary();
    if (!cfg_valid) begin
      fail("cfg_valid low after the first image");
    end
    check_outputs(image_a, "image A");
    expect_status(6'b010000, "image A taken");

    // a commit followed at once by shifting
    shift_image(image_b);
    commit();
    shift_image(image_c);
    open_boundary();
    check_outputs(image_b, "image B under shifting");

    // a second commit while the first is pending is refused
    shift_image(image_c);
    commit();
    shift_image(image_a);
    commit();
    expect_status(6'b010011, "second commit");
    open_boundary();
    check_outputs(image_c, "first of two commits");
    expect_status(6'b010010, "refusal stays after the handshake");
    check_accepted(image_b, "commit after a refusal");

    // image limits, on both sides of each
    bad = image_a; bad[1] = 16'd24;                          check_refused(bad, image_b, "width 24");
    bad = image_a; bad[1] = 16'd1944;                        check_refused(bad, image_b, "width 1944");
    bad = image_a; bad[1] = 16'd100;                         check_refused(bad, image_b, "width 100");
    bad = image_a; bad[1] = 16'd60;                          check_refused(bad, image_b, "width 60");
    bad = image_a; bad[1] = 16'd64;                          check_refused(bad, image_b, "width 64");
    bad = image_a; bad[2] = 16'd0;                           check_refused(bad, image_b, "height 0");
    bad = image_a; bad[2] = 16'd3848;                        check_refused(bad, image_b, "height 3848");
    bad = image_a; bad[2] = 16'd804;                         check_refused(bad, image_b, "height 804");
    bad = image_a; bad[3] = 16'd1023;                        check_refused(bad, image_b, "model 1023");
    bad = image_a; bad[3] = 16'd8193;                        check_refused(bad, image_b, "model 8193");
    bad = image_a; bad[21][11:8] = 4'd12;                    check_refused(bad, image_b, "qp 14 is 12");
    bad = image_a; bad[18][3:0] = 4'd15;                     check_refused(bad, image_b, "qp 0 is 15");
    bad = image_a; bad[22][3:0] = 4'd8;                      check_refused(bad, image_b, "cal_base");
    bad = image_a; bad[24][2:0] = 3'd4;                      check_refused(bad, image_b, "fs_base0");
    bad = image_a; bad[26][2:0] = 3'd1;                      check_refused(bad, image_b, "fs_base1");
    bad = image_a; bad[1] = 16'd48; bad[2] = 16'd8; bad[3] = 16'd1024;
    check_accepted(bad, "lowest limits");
    bad = image_a; bad[1] = 16'hf780; bad[2] = 16'd3840; bad[3] = 16'd8192; bad[21][11:8] = 4'd11;
    check_accepted(bad, "highest limits");

    // stream error is sticky until the next image is taken
    @(negedge clk);
    stream_error = 1'b1;
    @(negedge clk);
    stream_error = 1'b0;
    expect_status(6'b011000, "stream error");
    frame_active = 1'b1;
    expect_status(6'b111000, "frame active");
    frame_active = 1'b0;
    check_accepted(image_a, "commit clears the stream error");

    // a ring reset alone drops a request that the core has not seen
    shift_image(image_c);
    commit();
    @(negedge ring_clk);
    ring_rst = 1'b1;
    ring_cycles(3);
    @(negedge ring_clk);
    ring_rst = 1'b0;
    ring_cycles(3);
    before_reset = applied_pulses;
    @(negedge clk);
    boundary_open = 1'b1;
    repeat (50) @(negedge clk);
    boundary_open = 1'b0;
    if (applied_pulses != before_reset) begin
      fail("a request dropped by a ring reset was applied");
    end
    check_outputs(image_a, "image kept across a ring reset");
    expect_status(6'b010000, "after the ring reset");

    // a request that the core takes as the ring resets loads a whole image
    shift_image(image_c);
    commit();
    wait (cfg_hold);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    @(negedge clk);
    boundary_open = 1'b1;
    @(negedge clk);
    boundary_open = 1'b0;
    ring_cycles(3);
    @(negedge ring_clk);
    ring_rst = 1'b0;
    check_outputs(image_c, "image taken during a ring reset");
    expect_status(6'b010000, "after the second ring reset");

    // core reset alone clears the active configuration
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (cfg_valid) begin
      fail("cfg_valid after a core reset");
    end
    expect_status(6'b000000, "core reset");
    check_accepted(image_b, "commit after a core reset");

    $display("%0d applied pulses, %0d errors", applied_pulses, errors);
    if (errors == 0) begin
      $display("PASS config_ring_tb");
    end else begin
      $display("FAIL config_ring_tb");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL config_ring_tb: watchdog");
    $finish;
  end

endmodule
