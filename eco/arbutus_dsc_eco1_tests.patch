diff --git a/tb/arbutus_dsc_tb.sv b/tb/arbutus_dsc_tb.sv
index 5331923..158dd1a 100644
--- a/tb/arbutus_dsc_tb.sv
+++ b/tb/arbutus_dsc_tb.sv
@@ -11,6 +11,8 @@ module arbutus_dsc_tb;
   localparam int     FLAT_HEIGHT = 1032;       // the first height past 1,024 lines
   localparam longint PHASE_CYCLES = 100000;    // watchdog budget of the blanking phase
   localparam logic [31:0] NEVER = 32'hffff_ffff;
+  localparam int     STARVED_ROUNDS = 4;       // reset offsets in the fill of a one-word frame
+  localparam int     STARVED_HOLD_WORDS = 8;   // frame 0's words left when the pixel port stops
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -1052,6 +1054,8 @@ module arbutus_dsc_tb;
     int offset;
 
     u_source.limit = u_source.frame_start[1];
+    for (int round = 0; round < STARVED_ROUNDS; round++)
+      reset_in_starved_fill(round);
     wait_frame_out(0);
     check_stream_error(1'b0, "after frame 0");
     u_source.limit = u_source.word_count;
@@ -1065,6 +1069,66 @@ module arbutus_dsc_tb;
     reset_core(2);
   endtask
 
+  // A frame of one word, with the next frame's first word already waiting in
+  // the ingress, starves both lanes from their fill on, so zero words are fed
+  // a fixed number of cycles after strm_ready rises again. A core reset in
+  // such a cycle leaves the word's zero flag in its read-ahead slot, and that
+  // flag must not mark frame 0 after the reset. The reset falls one cycle
+  // later in each round, which covers the zero words of both lanes.
+  task automatic reset_in_starved_fill(int round);
+    int ready_mode;
+    int ready_percent;
+    int stream_gaps;
+
+    // frame 0 held in the pipeline until both words wait in the ingress
+    while (u_source.jump_to >= 0 || u_source.next_word < u_source.frame_start[1] - STARVED_HOLD_WORDS)
+      @(posedge clk);
+    ready_mode = u_sink.ready_mode;
+    ready_percent = u_sink.ready_percent;
+    stream_gaps = u_source.gap_percent;
+    u_sink.ready_mode = 1;
+    u_sink.ready_percent = 0;
+    u_source.gap_percent = 0;
+    while (u_source.next_word < u_source.frame_start[1])
+      @(posedge clk);
+    u_source.limit = u_source.frame_start[1] + 1;
+    while (u_source.next_word <= u_source.frame_start[1])
+      @(posedge clk);
+    u_source.jump_to = 0;
+    u_source.limit = 1;
+    while (u_source.next_word != 1)
+      @(posedge clk);
+    @(posedge clk);
+    if (strm_ready)
+      fail($sformatf("cycle %0d: the one-word frame started before the next frame's first word was buffered", cycle));
+    u_sink.ready_mode = ready_mode;
+    u_sink.ready_percent = ready_percent;
+
+    // reset in the fill, strm_ready being high from the cycle after frame_start
+    do
+      @(posedge clk);
+    while (!strm_ready);
+    wait_clk(round);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    @(posedge clk);
+    u_sink.checking = 1'b0;
+    u_store.checking = 1'b0;
+    $display("core reset at cycle %0d in the fill of a one-word frame, round %0d", cycle, round);
+    wait_clk(6);
+    u_sink.restart();
+    u_store.restart(1'b0);
+    restart_boundary();
+    u_source.gap_percent = stream_gaps;
+    #(period_ns * 0.6);
+    rst_n = 1'b1;
+
+    // frame 0 again
+    u_ring.commit();
+    u_source.jump_to = 0;
+    u_source.limit = u_source.frame_start[1];
+  endtask
+
   // CLOSING CHECKS
   task automatic check_final_status();
     logic [15:0] status;
