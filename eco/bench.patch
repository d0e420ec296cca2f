diff --git a/tb/hsw_tb.sv b/tb/hsw_tb.sv
index f0f6090..5e6f983 100644
--- a/tb/hsw_tb.sv
+++ b/tb/hsw_tb.sv
@@ -31,6 +31,21 @@ module hsw_tb;
   localparam int TEST_SWITCH = 9;
   localparam int TEST_APB = 10;
   localparam int TEST_MIXED = 11;
+  localparam int TEST_CLEAN = 12;
+  localparam int TEST_RETURNS = 13;
+  localparam int TEST_RESTART = 14;
+  localparam int TEST_RULE = 15;
+  localparam int TEST_DRY_DIV = 16;
+  localparam int TEST_DRY_MAIN = 17;
+
+  // Traffic starts at this clk cycle after power-on, and this many cycles after a core reset
+  // ends, whatever the period, so that a run takes the same course in every simulator.
+  localparam int TRAFFIC_START = 1500;
+  localparam int TRAFFIC_RESTART = 1200;
+
+  // advances of a window's span in which the dry phases leave a buffer empty
+  localparam int DRY_FIRST = 34;
+  localparam int DRY_LAST = 39;
 
   localparam bit [15:0] ALIGN_WORD[8] = '{16'hB5C3, 16'h2F1E, 16'h9A47, 16'h63D8,
                                           16'hE10C, 16'h4B92, 16'hD76F, 16'h18A5};
@@ -120,6 +135,8 @@ module hsw_tb;
   // run control
   string test_name;
   int test_id;
+  int phase_id;
+  longint phase_base;
   int trace_slice;
   event run_go;
   bit run_done;
@@ -181,6 +198,11 @@ module hsw_tb;
   // transmitted word p of frame f on carrier c
   function automatic bit [15:0] tx_word(int c, int f, int p);
     bit [31:0] h;
+    if (hdr_low[c] && p < HEADER_WORDS) begin
+      int first = p % 16;
+      int second = (first + 1 + (f + p) % 15) % 16;
+      return 16'(1 << first) | 16'(1 << second);
+    end
     if (p < 8)
       return ALIGN_WORD[p];
     if (p == 8)
@@ -265,6 +287,7 @@ module hsw_tb;
   int hdr_err_rate[4][2];
   bit hdr_flip_on[4];
   bit hdr_flip_boundary[4];
+  bit hdr_low[4];
   int hdr_flip_frame[4];
   bit [15:0] hdr_flip_mask[4][HEADER_WORDS];
 
@@ -463,7 +486,7 @@ module hsw_tb;
 
   // failing main codewords that the directed runs place by frame and index
   function automatic void directed_policy(int c, int f, int i, int slot);
-    case (test_id)
+    case (phase_id)
       TEST_STARTUP: begin
         bit main_fails = 0;
         case (c)
@@ -475,6 +498,11 @@ module hsw_tb;
         cw_fail[c][0][slot] = main_fails;
         cw_fail[c][1][slot] = 0;
       end
+      TEST_CLEAN, TEST_RETURNS: begin
+        // main's second codeword fails in the frame after diversity comes back
+        cw_fail[c][0][slot] = i == 1 && f == (phase_id == TEST_CLEAN ? 3 : 4);
+        cw_fail[c][1][slot] = 0;
+      end
       TEST_SILENCE: begin
         // carrier 0: hand the output back to main before the diversity silence
         if (c == 0 && f >= 6 && f <= 9) begin
@@ -1477,16 +1505,18 @@ module hsw_tb;
   endtask
 
   task automatic core_reset_release();
+    longint t_release;
     #(clk_period * 0.61);
     rst_n = 1;
+    t_release = cycle;
     wait_core_ready(20000);
-    start_traffic();
+    start_traffic_at(t_release + TRAFFIC_RESTART);
   endtask
 
   // rst_n released while the carriers go on: one frame start reaches every
   // branch during the replay, and the slices must drop it, since they take
   // words only after RUN. The sources then wait at the next frame boundary.
-  task automatic core_reset_release_live();
+  task automatic core_reset_release_live(input bit access_first = 0);
     longint t_release;
     longint t_ready;
     bit moving = 1;
@@ -1502,6 +1532,10 @@ module hsw_tb;
     t_release = cycle;
     for (int c = 0; c < 4; c++)
       src_hold[c] = 0;
+    // a configuration read whose setup phase is the first pclk cycle after the release
+    if (access_first)
+      apb_expect_read(slice_addr(0, cfg_offset(C_HYST)), regmap.cfg[0][C_HYST], 0,
+                      "HYSTERESIS in the first pclk cycle after rst_n");
     while (!finished && (src_pos[0] == 0 || src_pos[1] == 0 || src_pos[2] == 0 || src_pos[3] == 0))
       @(posedge clk);
     for (int c = 0; c < 4; c++)
@@ -1513,7 +1547,7 @@ module hsw_tb;
         fail($sformatf("stimulus: branch %0d gave no frame start well inside the replay (%0d to %0d), last at %0d",
                        b, t_release, t_ready, fs_driven[b]));
     $display("replay after rst_n took %0d cycles; frame starts dropped meanwhile", t_ready - t_release);
-    start_traffic();
+    start_traffic_at(t_release + TRAFFIC_RESTART);
   endtask
 
   task automatic power_on();
@@ -1582,6 +1616,8 @@ module hsw_tb;
     for (int c = 0; c < 4; c++)
       src_hold[c] = 1;
     run_cycles(2400);
+    while (!apb_idle() && !finished)
+      @(negedge clk);
     for (int c = 0; c < 4; c++) begin
       pump(c);
       if (dut_q[c].size() > 0 || cur_cw[c] != null || model[c].expq.size() > 0)
@@ -1918,7 +1954,7 @@ module hsw_tb;
     setup_carrier(3, 0, 40);
     start_sources();
     power_on();
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     while (steady_start() == 0 && !finished)
       run_cycles(100);
     $display("FIGURE steady_from_ns %0d", longint'($realtime));
@@ -1960,7 +1996,7 @@ module hsw_tb;
     br_gap_mode[7] = 1;
     start_sources();
     power_on();
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     run_cycles(13000);
 
     // Carrier 1 at one word every other cycle after a core reset. Its diversity leads by ten
@@ -2028,7 +2064,7 @@ module hsw_tb;
     for (int c = 0; c < 4; c++)
       cfg_write_idle(c, C_CTRL, 0);
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
 
     // Per slice: 0 slipping toward 0, 1 offset set and not yet read, 2 aligned
     // after the last offset. With diversity selected and a positive lag, main's
@@ -2144,14 +2180,14 @@ module hsw_tb;
     wait_cfg_idle(5000);
     // diversity of carriers 2 and 3 starts inside frame 0
     br_sil_from[5] = 0;
-    br_sil_to[5] = cycle + 250;
+    br_sil_to[5] = TRAFFIC_START + 250;
     br_sil_delay[5] = 30;
     br_sil_pending[5] = 1;
     br_sil_from[7] = 0;
-    br_sil_to[7] = cycle + 250;
+    br_sil_to[7] = TRAFFIC_START + 250;
     br_sil_delay[7] = 0;
     br_sil_pending[7] = 1;
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     for (int i = 0; i < 4; i++) begin
       run_cycles(1500);
       snapshot_check(0, "lock snapshot");
@@ -2182,12 +2218,12 @@ module hsw_tb;
     cfg_write_idle(1, C_CTRL, 0);
     cfg_write_idle(2, C_CTRL, 0);
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(phase_base + TRAFFIC_START);
     while (model[0].frame_reads.size() < 11 && !finished) begin
       run_cycles(1000);
       snapshot_check(0, "start-up snapshot");
     end
-    if (model[0].count_events(EV_SWITCH, 0, cycle + 1) == 0 || model[1].count_events(EV_SWITCH, 0, cycle + 1) == 0)
+    if (model[0].count_events(EV_SWITCH, phase_base, cycle + 1) == 0 || model[1].count_events(EV_SWITCH, phase_base, cycle + 1) == 0)
       fail("the start-up carriers never switched once aligned");
     end_of_run();
   endtask
@@ -2230,7 +2266,7 @@ module hsw_tb;
     tap_check_idcode("IDCODE after the paused scans");
     cfg_write_idle(3, C_SILENCE, 300);
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(2 * TRAFFIC_START + 1000);
     run_cycles(3000);
     snapshot_check(0, "snapshot before BIST");
 
@@ -2351,7 +2387,7 @@ module hsw_tb;
     // a SILENCE above 255 on carrier 0, whose diversity falls silent for 700 cycles
     cfg_write_idle(0, C_SILENCE, 260);
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     t0 = cycle + 1;
 
     // carrier 0: diversity silent for 700 cycles inside codeword 1 of frame 8,
@@ -2398,6 +2434,19 @@ module hsw_tb;
     end_of_run();
   endtask
 
+  // wait for slice 0's next frame start and then the given number of advances into its window
+  task automatic window_at(input int advances, input string what);
+    int reads = model[0].frame_reads.size();
+    wait_frame_reads(0, reads + 1);
+    wait_cycle(model[0].frame_reads[reads] + advances);
+    in_window(what);
+  endtask
+
+  function automatic void in_window(string what);
+    if (!model[0].corr_active)
+      fail($sformatf("stimulus: %s at cycle %0d is not inside slice 0's window", what, cycle));
+  endfunction
+
   task automatic run_resets();
     bit [31:0] v;
     bit err;
@@ -2412,11 +2461,13 @@ module hsw_tb;
     for (int c = 0; c < 4; c++)
       cfg_write_idle(c, C_HYST, 6);
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     run_cycles(3000);
     snapshot_check(0, "snapshot before rst_n");
 
-    // rst_n alone: core-side registers answer with pslverr, configuration works
+    // rst_n alone: core-side registers answer with pslverr, configuration works. It falls 20
+    // advances into the window that slice 0's next frame start opens.
+    window_at(20, "rst_n");
     core_reset_assert();
     run_cycles(20);
     read_status(v);
@@ -2427,13 +2478,15 @@ module hsw_tb;
     apb_expect_write(12'h008, 1, 4'hF, 1, "SNAPSHOT in core reset");
     apb_expect_read(slice_addr(1, cfg_offset(C_HYST)), 6, 0, "HYSTERESIS in core reset");
     apb_expect_write(slice_addr(2, cfg_offset(C_CTRL)), 1, 4'hF, 0, "CTRL write in core reset");
-    core_reset_release_live();
+    core_reset_release_live(1);
     for (int c = 0; c < 4; c++)
       apb_expect_read(slice_addr(c, cfg_offset(C_HYST)), 6, 0, "HYSTERESIS after rst_n");
     run_cycles(4000);
     snapshot_check(0, "snapshot after rst_n");
 
-    // presetn alone: the slices keep running, the defaults come back at a frame start
+    // presetn alone: the slices keep running, the defaults come back at a frame start. It falls
+    // and rises inside slice 0's window, which must measure and lock as without it.
+    window_at(6, "presetn");
     @(posedge pclk);
     #2;
     presetn = 0;
@@ -2455,6 +2508,7 @@ module hsw_tb;
     paddr = slice_addr(0, cfg_offset(C_HYST));
     @(negedge pclk);
     presetn = 1;
+    in_window("presetn's release");
     for (int c = 0; c < 4; c++)
       model[c].hyst_in_flight(DEF_HYSTERESIS);
     // the setup phase is taken at the first rising edge after release
@@ -2474,16 +2528,24 @@ module hsw_tb;
     #1;
     psel = 0;
     penable = 0;
+    wait_cycle(model[0].frame_reads[model[0].frame_reads.size() - 1] + 120);
+    snapshot_check(0, "snapshot after the window with presetn");
     cfg_settle();
     for (int c = 0; c < 4; c++)
       apb_expect_read(slice_addr(c, cfg_offset(C_HYST)), DEF_HYSTERESIS, 0, "HYSTERESIS after presetn");
     run_cycles(4000);
     snapshot_check(0, "snapshot after presetn");
 
-    // trst_n alone: the first tck after release moves the TAP
+    // trst_n alone: the first tck after release moves the TAP. The pulse lies inside slice 0's
+    // window.
     tap_load_ir(4'b1001);
+    window_at(2, "trst_n");
     tap_pulse_trst(4);
+    in_window("trst_n's release");
     tap_check_idcode("IDCODE in the first cycles after trst_n");
+    if (cycle < model[0].frame_reads[model[0].frame_reads.size() - 1] + 120)
+      wait_cycle(model[0].frame_reads[model[0].frame_reads.size() - 1] + 120);
+    snapshot_check(0, "snapshot after the window with trst_n");
     for (int c = 0; c < 4; c++)
       apb_expect_read(slice_addr(c, cfg_offset(C_HYST)), DEF_HYSTERESIS, 0, "HYSTERESIS after trst_n");
     run_cycles(2000);
@@ -2537,7 +2599,7 @@ module hsw_tb;
       setup_carrier(c, 0, 3 * c);
     start_sources();
     power_on();
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     run_cycles(2500);
 
     // this read leaves the ID address in the APB request registers for the capture
@@ -2673,7 +2735,7 @@ module hsw_tb;
     cfg_write_idle(2, C_HYST, 100);
     cfg_write_idle(3, C_HYST, 65535);
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     run_cycles(5500);
 
     // every hysteresis bit the other way round, written just after a frame
@@ -2700,6 +2762,7 @@ module hsw_tb;
     bit err;
     int errors_seen;
     bit replay_written;
+    longint t_release;
     for (int c = 0; c < 4; c++) begin
       setup_carrier(c, 0, 4 * c);
       mse_mode[c] = 3;
@@ -2775,7 +2838,7 @@ module hsw_tb;
     apb_expect_write(slice_addr(3, 12), 32'h0000_0004, 4'hF, 0, "HYSTERESIS write");
     regmap.cfg[3][C_HYST] = 4;
     wait_cfg_idle(5000);
-    start_traffic();
+    start_traffic_at(TRAFFIC_START);
     run_cycles(1500);
 
     // snapshot pending: a read in the access right after the request must
@@ -2841,6 +2904,7 @@ module hsw_tb;
     apb_expect_read(slice_addr(3, 12), 32'h0004, 0, "HYSTERESIS in core reset");
     #(clk_period * 0.61);
     rst_n = 1;
+    t_release = cycle;
     read_status(v);
     replay_written = 0;
     while (v[0] == 0 && !finished) begin
@@ -2857,11 +2921,61 @@ module hsw_tb;
       fail("no replay was seen in STATUS.cfg_busy after the core reset");
     wait_core_ready(20000);
     apb_expect_read(slice_addr(2, 12), 32'h9, 0, "HYSTERESIS written during the replay");
-    start_traffic();
+    start_traffic_at(t_release + TRAFFIC_RESTART);
     run_cycles(5000);
     end_of_run();
   endtask
 
+  // APB work of the mixed run, done beside its stimulus so that the stimulus keeps its own cycles
+  localparam int JOB_SNAPSHOT = 0;
+  localparam int JOB_CLEARING_SNAPSHOT = 1;
+  localparam int JOB_HYSTERESIS = 2;
+  localparam int JOB_READY = 3;
+  int job_kind[$];
+  int job_carrier[$];
+  int job_value[$];
+  int jobs_waiting;
+  bit job_busy;
+  longint ready_seen;
+
+  function automatic void apb_job(int kind, int c, int value);
+    job_kind.push_back(kind);
+    job_carrier.push_back(c);
+    job_value.push_back(value);
+    jobs_waiting++;
+  endfunction
+
+  function automatic bit apb_idle();
+    return jobs_waiting == 0 && !job_busy;
+  endfunction
+
+  task automatic apb_worker();
+    forever begin
+      int kind;
+      int c;
+      int value;
+      wait (jobs_waiting > 0);
+      kind = job_kind.pop_front();
+      c = job_carrier.pop_front();
+      value = job_value.pop_front();
+      jobs_waiting--;
+      job_busy = 1;
+      case (kind)
+        JOB_SNAPSHOT: snapshot_check(0, "snapshot beside the stimulus");
+        JOB_CLEARING_SNAPSHOT: snapshot_check(1, value == 0 ? "mixed snapshot" : "clearing snapshot before the core reset");
+        JOB_HYSTERESIS: begin
+          cfg_write_live(c, C_HYST, value);
+          cfg_settle();
+        end
+        default: begin
+          wait_core_ready(20000);
+          ready_seen = cycle;
+        end
+      endcase
+      job_busy = 0;
+    end
+  endtask
+
   // random mix; silences are timed from the frame starts that the model reads
   task automatic run_mixed();
     longint end_cycle;
@@ -2870,8 +2984,15 @@ module hsw_tb;
     int silent_branch[4];
     longint silent_since[4];
     bit reset_done;
+    longint tick;
+    longint reset_at;
+    longint t_release;
+    // One draw per statement: the order in which a simulator evaluates two calls in one
+    // expression or argument list is not defined, and it swapped the delays between simulators.
     for (int c = 0; c < 4; c++) begin
-      setup_carrier(c, test_range(0, 20), test_range(0, 20));
+      int main_delay = test_range(0, 20);
+      int div_delay = test_range(0, 20);
+      setup_carrier(c, main_delay, div_delay);
       src_mode[c] = test_range(0, 2);
       src_rate[c] = test_range(850, 880);
       first_min[c] = test_range(90, 130);
@@ -2904,11 +3025,17 @@ module hsw_tb;
     cfg_write_idle(3, C_SILENCE, 120);
     cfg_write_idle(0, C_HYST, 5);
     wait_cfg_idle(5000);
-    start_traffic();
-    end_cycle = cycle + 27000;
+    start_traffic_at(TRAFFIC_START);
+    fork
+      apb_worker();
+    join_none
+    tick = cycle;
+    end_cycle = tick + 27000;
     reset_done = 0;
-    while (cycle < end_cycle && !finished) begin
-      run_cycles(50);
+    reset_at = -1;
+    while (tick < end_cycle && !finished) begin
+      tick += 50;
+      wait_cycle(tick);
       for (int c = 0; c < 4; c++) begin
         int reads = model[c].frame_reads.size();
         if (reads == seen_reads[c])
@@ -2939,21 +3066,27 @@ module hsw_tb;
           end
           2: begin
             int b = 2 * c + test_range(0, 1);
-            int delta = test_range(1, 8) * (test_range(0, 1) ? 1 : -1);
+            int delta = test_range(1, 8);
+            if (test_range(0, 1) == 0)
+              delta = -delta;
             offset_frame[b].push_back(src_frame[c] + 2);
             offset_delta[b].push_back(delta);
             next_event[c] = cycle + test_range(3000, 7000);
           end
           default: begin
-            cfg_write_live(c, C_HYST, test_range(0, 8));
-            cfg_settle();
+            apb_job(JOB_HYSTERESIS, c, test_range(0, 8));
             next_event[c] = cycle + test_range(1500, 4000);
           end
         endcase
       end
-      if (!reset_done && cycle > end_cycle - 10000) begin
+      if (!reset_done && reset_at < 0 && cycle > end_cycle - 10000) begin
+        apb_job(JOB_CLEARING_SNAPSHOT, 0, 1);
+        reset_at = tick + 1000;
+      end
+      if (!reset_done && reset_at >= 0 && tick >= reset_at) begin
         reset_done = 1;
-        snapshot_check(1, "clearing snapshot before the core reset");
+        if (!apb_idle())
+          fail("stimulus: the clearing snapshot was not done 1000 cycles after its request");
         for (int b = 0; b < 8; b++)
           if (br_sil_pending[b] && br_sil_to[b] > cycle + 1000)
             br_sil_to[b] = cycle;
@@ -2963,10 +3096,23 @@ module hsw_tb;
         end
         core_reset_assert();
         run_cycles(40);
-        core_reset_release();
+        #(clk_period * 0.61);
+        rst_n = 1;
+        t_release = cycle;
+        ready_seen = -1;
+        apb_job(JOB_READY, 0, 0);
+        wait_cycle(t_release + TRAFFIC_RESTART);
+        if (ready_seen < 0)
+          fail("stimulus: core_ready not seen by the planned restart of the traffic");
+        start_traffic();
+        tick = cycle;
+      end
+      if (tick % 5000 < 50) begin
+        if (test_range(0, 1))
+          apb_job(JOB_CLEARING_SNAPSHOT, 0, 0);
+        else
+          apb_job(JOB_SNAPSHOT, 0, 0);
       end
-      if (cycle % 5000 < 50)
-        snapshot_check(test_range(0, 1), "mixed snapshot");
     end
     for (int b = 0; b < 8; b++)
       if (br_sil_pending[b] && br_sil_to[b] > cycle)
@@ -2975,6 +3121,303 @@ module hsw_tb;
     end_of_run();
   endtask
 
+  // cycle-timed stimulus
+
+  task automatic wait_cycle(input longint at);
+    if (cycle > at)
+      fail($sformatf("stimulus: cycle %0d was planned, but the bench came back at %0d", at, cycle));
+    while (cycle < at && !finished)
+      @(negedge clk);
+  endtask
+
+  // Called at the falling edge, so that the first word goes out at a known edge.
+  task automatic start_traffic_at(input longint at);
+    wait_cycle(at);
+    start_traffic();
+  endtask
+
+  task automatic wait_frame_reads(input int c, input int reads);
+    while (model[c].frame_reads.size() < reads && !finished)
+      @(negedge clk);
+  endtask
+
+  // branch b drops the words after word p of frame f and runs again with frame f_back's start;
+  // carrier c's frames are length words long and leave the source one a cycle
+  function automatic void silence_words(int b, int f, int p, int f_back, int length);
+    int c = b / 2;
+    longint first = rel_time[c][0];
+    br_sil_from[b] = first + longint'(f) * length + p + 1 + br_delay[b];
+    br_sil_to[b] = f_back < 0 ? 64'h7FFF_FFFF_FFFF : first + longint'(f_back) * length + br_delay[b];
+    br_sil_delay[b] = br_delay[b];
+    br_sil_pending[b] = 1;
+  endfunction
+
+  // Zeros and a buffer that runs dry. Carriers 0 and 1 have headers of words with two ones, and
+  // diversity comes back only with frame 2's start, so the windows of frames 0 and 1 compare
+  // main's header with the zeros of a buffer never read, 448 agreeing bits at lag 0. Carriers 2
+  // and 3 keep SILENCE at 1000 and drop 384 diversity words so that diversity's buffer runs dry
+  // 40 advances into frame 3's window, after every pair that the window compares. Carriers 0 and
+  // 2 have coarse alignment on, 1 and 3 off.
+  task automatic run_clean();
+    int length = 512;
+    int fill_div[4];
+    longint last_read;
+    for (int c = 0; c < 4; c++) begin
+      setup_carrier(c, 0, c < 2 ? 0 : 8);
+      fixed_layout[c].delete();
+      repeat (8)
+        fixed_layout[c].push_back(64);
+      mse_mode[c] = 0;
+      hdr_low[c] = c < 2;
+    end
+    br_sil_from[1] = 0;
+    br_sil_to[1] = 64'h7FFF_FFFF_FFFF;
+    br_sil_pending[1] = 1;
+    br_sil_from[3] = 0;
+    br_sil_to[3] = 64'h7FFF_FFFF_FFFF;
+    br_sil_pending[3] = 1;
+    start_sources();
+    power_on();
+    cfg_write_idle(1, C_CTRL, 0);
+    cfg_write_idle(3, C_CTRL, 0);
+    cfg_write_idle(2, C_SILENCE, 1000);
+    cfg_write_idle(3, C_SILENCE, 1000);
+    wait_cfg_idle(5000);
+    start_traffic_at(phase_base + TRAFFIC_START);
+    wait_cycle(phase_base + TRAFFIC_START + 8);
+    for (int c = 0; c < 2; c++)
+      silence_words(2 * c + 1, -1, 0, 2, length);
+
+    // frame 1: the peak of frame 0's window over the zeros, with the APB beside the stimulus
+    fork
+      apb_worker();
+    join_none
+    wait_frame_reads(0, 2);
+    wait_cycle(model[0].frame_reads[1] + 200);
+    apb_job(JOB_SNAPSHOT, 0, 0);
+
+    // dry buffer, timed from frame 2's start
+    for (int c = 2; c < 4; c++) begin
+      wait_frame_reads(c, 3);
+      last_read = model[c].frame_reads[2];
+      fill_div[c] = int'(model[c].fill(1));
+      br_sil_from[2 * c + 1] = last_read + length + 40 - fill_div[c];
+      br_sil_to[2 * c + 1] = br_sil_from[2 * c + 1] + 384;
+      br_sil_delay[2 * c + 1] = br_delay[2 * c + 1];
+      br_sil_pending[2 * c + 1] = 1;
+    end
+
+    // frame 2: carriers 0 and 1 have no measurement that may lock
+    wait_frame_reads(0, 3);
+    for (int c = 0; c < 2; c++)
+      if (model[c].locked || model[c].count_events(EV_SWITCH, phase_base, cycle + 1) != 0)
+        fail($sformatf("stimulus: slice %0d is locked or switched at frame 2's start", c));
+    wait_cycle(model[0].frame_reads[2] + 100);
+    if (!apb_idle())
+      fail("stimulus: the snapshot over the zeros was not done by frame 2");
+    snapshot_check(0, "snapshot after the zeros");
+
+    // frame 4: the window over the dry buffer compared only delivered words
+    wait_frame_reads(2, 5);
+    wait_frame_reads(3, 5);
+    for (int c = 2; c < 4; c++)
+      if (model[c].locked || model[c].meas_done)
+        fail($sformatf("stimulus: slice %0d locked on the window over the dry buffer", c));
+    wait_cycle(model[2].frame_reads[4] + 100);
+    snapshot_check(0, "snapshot after the dry buffer");
+
+    wait_frame_reads(0, 7);
+    snapshot_check(0, "snapshot at frame 6");
+    if (!model[0].aligned || !model[2].aligned || model[1].locked || model[3].locked)
+      fail("stimulus: coarse alignment did not bring back carriers 0 and 2 alone");
+    if (model[0].count_events(EV_ERR_OUT, phase_base, cycle + 1) != 0)
+      fail("stimulus: carrier 0 sent main's failing codeword of frame 3");
+    end_of_run();
+  endtask
+
+  // A branch returns. Main is selected and diversity aligned at lag 0; diversity drops the words
+  // after word 383 of frame 3 (carriers 0 and 1), or after word 127, before frame 3's window opens
+  // (carriers 2 and 3), and runs again with frame 4's start. Main's codeword at 4:64 fails.
+  // Carriers 0 and 2 have coarse alignment on, 1 and 3 off.
+  task automatic run_returns();
+    int length = 512;
+    for (int c = 0; c < 4; c++) begin
+      setup_carrier(c, 0, 0);
+      fixed_layout[c].delete();
+      repeat (8)
+        fixed_layout[c].push_back(64);
+      mse_mode[c] = 0;
+    end
+    start_sources();
+    power_on();
+    cfg_write_idle(1, C_CTRL, 0);
+    cfg_write_idle(3, C_CTRL, 0);
+    wait_cfg_idle(5000);
+    start_traffic_at(phase_base + TRAFFIC_START);
+    wait_cycle(phase_base + TRAFFIC_START + 8);
+    for (int c = 0; c < 4; c++)
+      silence_words(2 * c + 1, 3, c < 2 ? 383 : 127, 4, length);
+    wait_frame_reads(0, 3);
+    for (int c = 0; c < 4; c++)
+      if (!model[c].aligned)
+        fail($sformatf("stimulus: slice %0d diversity is not aligned at frame 2's start", c));
+    wait_frame_reads(0, 5);
+    for (int c = 0; c < 4; c++)
+      if (model[c].locked)
+        fail($sformatf("stimulus: slice %0d locked at frame 4's start", c));
+    wait_cycle(model[0].frame_reads[4] + 100);
+    snapshot_check(0, "snapshot after the return");
+    wait_frame_reads(0, 7);
+    snapshot_check(0, "snapshot at frame 6");
+    if (!model[0].aligned || !model[2].aligned || model[1].locked || model[3].locked)
+      fail("stimulus: coarse alignment did not bring back carriers 0 and 2 alone");
+    for (int c = 0; c < 4; c++)
+      if (model[c].count_events(EV_ERR_OUT, phase_base, cycle + 1) != 1)
+        fail($sformatf("stimulus: carrier %0d did not send main's failing codeword 4:64", c));
+    end_of_run();
+  endtask
+
+  // A branch runs dry in mid-span. Main is selected and diversity aligned at lag 0, and the
+  // demodulators keep SILENCE at 1000, so neither branch counts as stopped. Branch k loses words
+  // from a cycle chosen so that its buffer is empty in advances 34 to 39 of frame 3's span, and
+  // it delivers words again from advance 40 to the end of the span. When main is the dry branch,
+  // diversity keeps the read side moving. The window would lock at lag 0 with the whole peak, so
+  // only the undelivered words hold it back. Carriers 0 and 2 have coarse alignment on, 1 and 3 off.
+  task automatic run_dry(input int k);
+    int length = 512;
+    int fill_dry;
+    longint next_read;
+    bit seen[4];
+    longint give_up;
+    for (int c = 0; c < 4; c++) begin
+      setup_carrier(c, 0, 0);
+      fixed_layout[c].delete();
+      repeat (8)
+        fixed_layout[c].push_back(64);
+      mse_mode[c] = 0;
+      fail_rate[c][0] = 0;
+      fail_rate[c][1] = 0;
+    end
+    start_sources();
+    power_on();
+    for (int c = 0; c < 4; c++)
+      cfg_write_idle(c, C_SILENCE, 1000);
+    cfg_write_idle(1, C_CTRL, 0);
+    cfg_write_idle(3, C_CTRL, 0);
+    wait_cfg_idle(5000);
+    start_traffic_at(phase_base + TRAFFIC_START);
+    wait_cycle(phase_base + TRAFFIC_START + 8);
+
+    // dry advances, timed from frame 2's start
+    for (int c = 0; c < 4; c++) begin
+      int b = 2 * c + k;
+      wait_frame_reads(c, 3);
+      if (!model[c].aligned || model[c].sel != 0)
+        fail($sformatf("stimulus: slice %0d is not main selected with diversity aligned at frame 2's start", c));
+      next_read = model[c].frame_reads[2] + length;
+      fill_dry = int'(model[c].fill(k));
+      br_sil_from[b] = next_read + DRY_FIRST - fill_dry;
+      br_sil_to[b] = br_sil_from[b] + fill_dry + DRY_LAST - DRY_FIRST + 1;
+      br_sil_delay[b] = br_delay[b];
+      br_sil_pending[b] = 1;
+    end
+
+    // frame 3's window: the dry branch missed words in mid-span and delivered the last ones
+    wait_frame_reads(0, 4);
+    give_up = cycle + length;
+    while (!(seen[0] && seen[1] && seen[2] && seen[3]) && cycle < give_up) begin
+      @(negedge clk);
+      for (int c = 0; c < 4; c++)
+        if (!seen[c] && model[c].frame_reads.size() == 4 && model[c].meas_done) begin
+          seen[c] = 1;
+          check_dry_span(c, k);
+        end
+    end
+    if (!(seen[0] && seen[1] && seen[2] && seen[3]))
+      fail("stimulus: frame 3's windows did not complete");
+
+    // frame 4: no lock on the window, a coarse step on carriers 0 and 2
+    for (int c = 0; c < 4; c++)
+      wait_frame_reads(c, 5);
+    for (int c = 0; c < 4; c++)
+      if (model[c].locked)
+        fail($sformatf("stimulus: slice %0d locked on the window with a dry branch", c));
+    wait_cycle(model[0].frame_reads[4] + 100);
+    snapshot_check(0, "snapshot after the dry window");
+    wait_frame_reads(0, 7);
+    snapshot_check(0, "snapshot at frame 6");
+    if (!model[0].aligned || !model[2].aligned || model[1].locked || model[3].locked)
+      fail("stimulus: coarse alignment did not bring back carriers 0 and 2 alone");
+    end_of_run();
+  endtask
+
+  // The model's delivered-word history at the window's last pair covers the span's last 34 main
+  // words and 18 diversity words.
+  function automatic void check_dry_span(int c, int k);
+    int depth = k == 0 ? LAGS : LAGS / 2 + 1;
+    bit gap = 0;
+    for (int j = 0; j < depth; j++) begin
+      bit dry_word = k == 0 ? model[c].main_fresh[j] : model[c].div_fresh[j];
+      bit other_word = k == 0 ? model[c].div_fresh[j < LAGS / 2 + 1 ? j : 0] : model[c].main_fresh[j];
+      if (!dry_word)
+        gap = 1;
+      if (!other_word)
+        fail($sformatf("stimulus: slice %0d's other branch missed a word %0d pairs before the window's end", c, j));
+    end
+    if (!gap || !(k == 0 ? model[c].main_fresh[0] : model[c].div_fresh[0]))
+      fail($sformatf("stimulus: slice %0d's dry branch did not miss words in mid-span and deliver the last", c));
+    if (model[c].meas_span || model[c].meas_outage || model[c].meas_lag != 0
+        || model[c].meas_peak < int'(model[c].cfg_active[C_PEAK]))
+      fail($sformatf("stimulus: slice %0d's window is not a whole peak at lag 0 held back by the span alone (lag %0d peak %0d)",
+                     c, model[c].meas_lag, model[c].meas_peak));
+  endfunction
+
+  // Both branches lost, one comes back. Every branch runs at one word a cycle in step, frames of
+  // 656 words. Diversity is lost at frame 4's start and main at frame 6's, so main's read side
+  // rests in frame 5 with diversity neither locked nor aligned; the slice must wait for a restart.
+  // Main comes back with frame 8's start on carriers 0 and 1, diversity on 2 and 3. Carriers 0
+  // and 2 have four codewords of 164 words, so main stops between codewords; 1 and 3 have 128,
+  // 128, 200 and 200, so it stops 72 words into a codeword.
+  task automatic run_restart();
+    int length = 656;
+    for (int c = 0; c < 4; c++) begin
+      setup_carrier(c, 0, 0);
+      fixed_layout[c].delete();
+      if (c % 2 == 0) begin
+        repeat (4)
+          fixed_layout[c].push_back(164);
+      end else
+        set_fixed_layout(c, 128, 128, 200, 200);
+      mse_mode[c] = 0;
+      fail_rate[c][0] = 0;
+      fail_rate[c][1] = 0;
+    end
+    start_sources();
+    power_on();
+    start_traffic_at(phase_base + TRAFFIC_START);
+    wait_cycle(phase_base + TRAFFIC_START + 8);
+    for (int c = 0; c < 4; c++) begin
+      silence_words(2 * c + 1, 4, -1, c < 2 ? -1 : 8, length);
+      silence_words(2 * c, 6, -1, c < 2 ? 8 : -1, length);
+    end
+    wait_frame_reads(0, 4);
+    for (int c = 0; c < 4; c++)
+      if (!model[c].aligned)
+        fail($sformatf("stimulus: slice %0d diversity is not aligned at frame 3's start", c));
+    wait_cycle(rel_time[0][0] + 7 * length);
+    for (int c = 0; c < 4; c++)
+      if (!model[c].lost || model[c].locked)
+        fail($sformatf("stimulus: slice %0d does not wait for a restart in frame 7", c));
+    snapshot_check(0, "snapshot while both branches are lost");
+    wait_frame_reads(0, 7);
+    wait_cycle(model[0].frame_reads[6] + 600);
+    snapshot_check(0, "snapshot after the restart");
+    for (int c = 0; c < 4; c++)
+      if (model[c].sel != (c >= 2) || model[c].lost)
+        fail($sformatf("stimulus: slice %0d did not restart on the branch that came back", c));
+    end_of_run();
+  endtask
+
   //--------------------------------------------------------------------------
   // start
 
@@ -3019,23 +3462,12 @@ module hsw_tb;
     dm_cw_mse = '0;
     tap_state = TLR;
     regmap = new();
+    jobs_waiting = 0;
+    job_busy = 0;
     unsure_lo.delete();
     unsure_hi.delete();
     for (int c = 0; c < 4; c++) begin
       model[c] = new(c);
-      src_enable[c] = 0;
-      src_hold[c] = 1;
-      src_budget[c] = -1;
-      src_mode[c] = 0;
-      src_rate[c] = 1000;
-      src_n[c] = 0;
-      src_frame[c] = 0;
-      src_pos[c] = 0;
-      src_cw_idx[c] = 0;
-      src_cw_pos[c] = 0;
-      src_cw_id[c] = 0;
-      layout[c].delete();
-      fixed_layout[c].delete();
       dut_q[c].delete();
       cur_cw[c] = null;
       cur_pos[c] = 0;
@@ -3056,13 +3488,34 @@ module hsw_tb;
       whole_peak_lag[c] = LAGS;
       out_count[c] = 0;
       quiet_check[c] = 0;
-      hdr_flip_on[c] = 0;
-      hdr_flip_boundary[c] = 0;
-      hdr_flip_frame[c] = -1;
       count_from_lo[c] = 0;
       count_from_hi[c] = 0;
       for (int n = 0; n < 4; n++)
         cleared_sum[c][n] = 0;
+    end
+    reset_stimulus();
+  endtask
+
+  // sources, branches and codeword policy as at time 0
+  task automatic reset_stimulus();
+    for (int c = 0; c < 4; c++) begin
+      src_enable[c] = 0;
+      src_hold[c] = 1;
+      src_budget[c] = -1;
+      src_mode[c] = 0;
+      src_rate[c] = 1000;
+      src_n[c] = 0;
+      src_frame[c] = 0;
+      src_pos[c] = 0;
+      src_cw_idx[c] = 0;
+      src_cw_pos[c] = 0;
+      src_cw_id[c] = 0;
+      layout[c].delete();
+      fixed_layout[c].delete();
+      hdr_flip_on[c] = 0;
+      hdr_flip_boundary[c] = 0;
+      hdr_low[c] = 0;
+      hdr_flip_frame[c] = -1;
       setup_carrier(c, 0, 0);
     end
     for (int c = 0; c < 4; c++)
@@ -3096,6 +3549,28 @@ module hsw_tb;
     end
   endtask
 
+  function automatic void seed_rng(string name);
+    rng_traffic = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(name.len()) * 64'h1000_0000_01B3;
+    rng_test = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 9);
+    for (int i = 0; i < name.len(); i++) begin
+      rng_traffic = rng_traffic * 64'h0000_0100_0000_01B3 ^ longint'(name[i]);
+      rng_test = rng_test * 64'h0000_0100_0000_01B3 ^ longint'(name[i]);
+    end
+  endfunction
+
+  // Phases of one run are separated by a power-on reset of the whole block. The models go through
+  // a core reset, so they keep their buffers as the macros do. The stimulus starts again as at
+  // time 0, with the phase's cycles counted from here and the random numbers of the run of the
+  // phase's name, so that a phase takes the course that it takes as a run of its own.
+  task automatic next_phase(input int id, input string name);
+    core_reset_assert();
+    reset_stimulus();
+    regmap.reset();
+    seed_rng(name);
+    phase_id = id;
+    phase_base = cycle;
+  endtask
+
   // one process per run keeps each run's code apart
   initial begin
     @(run_go);
@@ -3149,6 +3624,8 @@ module hsw_tb;
     @(run_go);
     if (test_id == TEST_SILENCE) begin
       run_silence();
+      next_phase(TEST_RESTART, "restart");
+      run_restart();
       run_done = 1;
     end
   end
@@ -3193,6 +3670,59 @@ module hsw_tb;
     end
   end
 
+  initial begin
+    @(run_go);
+    if (test_id == TEST_CLEAN) begin
+      run_clean();
+      run_done = 1;
+    end
+  end
+
+  initial begin
+    @(run_go);
+    if (test_id == TEST_RETURNS) begin
+      run_returns();
+      run_done = 1;
+    end
+  end
+
+  initial begin
+    @(run_go);
+    if (test_id == TEST_RESTART) begin
+      run_restart();
+      run_done = 1;
+    end
+  end
+
+  initial begin
+    @(run_go);
+    if (test_id == TEST_DRY_DIV || test_id == TEST_DRY_MAIN) begin
+      run_dry(test_id == TEST_DRY_DIV);
+      run_done = 1;
+    end
+  end
+
+  initial begin
+    @(run_go);
+    if (test_id == TEST_RULE) begin
+      phase_id = TEST_STARTUP;
+      seed_rng("startup");
+      run_startup();
+      // Clean follows a phase that has read every diversity buffer, so the macros still show
+      // their last words while the egress must hand the correlator zeros for a buffer not read
+      // since the reset.
+      next_phase(TEST_CLEAN, "clean");
+      run_clean();
+      next_phase(TEST_RETURNS, "returns");
+      run_returns();
+      next_phase(TEST_DRY_DIV, "dry_div");
+      run_dry(1);
+      next_phase(TEST_DRY_MAIN, "dry_main");
+      run_dry(0);
+      run_done = 1;
+    end
+  end
+
   // watchdog at about one and a half times each run's length
   initial begin
     int limit;
@@ -3204,11 +3734,16 @@ module hsw_tb;
       TEST_NOLOCK: limit = 16000;
       TEST_STARTUP: limit = 15000;
       TEST_BIST: limit = 32000;
-      TEST_SILENCE: limit = 25000;
+      TEST_SILENCE: limit = 40000;
       TEST_RESETS: limit = 28000;
-      TEST_SCAN: limit = 15000;
+      TEST_SCAN: limit = 20000;
       TEST_SWITCH: limit = 22000;
       TEST_APB: limit = 37000;
+      TEST_CLEAN: limit = 12000;
+      TEST_RETURNS: limit = 12000;
+      TEST_RESTART: limit = 15000;
+      TEST_DRY_DIV, TEST_DRY_MAIN: limit = 12000;
+      TEST_RULE: limit = 62000;
       default: limit = 50000;
     endcase
     repeat (limit) @(posedge clk);
@@ -3226,12 +3761,7 @@ module hsw_tb;
     // +trace=N prints the model's decisions for slice N
     if ($value$plusargs("trace=%d", trace_slice) && trace_slice >= 0 && trace_slice < 4)
       model[trace_slice].trace = 1;
-    rng_traffic = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(test_name.len()) * 64'h1000_0000_01B3;
-    rng_test = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 9);
-    for (int i = 0; i < test_name.len(); i++) begin
-      rng_traffic = rng_traffic * 64'h0000_0100_0000_01B3 ^ longint'(test_name[i]);
-      rng_test = rng_test * 64'h0000_0100_0000_01B3 ^ longint'(test_name[i]);
-    end
+    seed_rng(test_name);
     case (test_name)
       "workload": test_id = TEST_WORKLOAD;
       "gaps": test_id = TEST_GAPS;
@@ -3245,11 +3775,19 @@ module hsw_tb;
       "switch": test_id = TEST_SWITCH;
       "apb": test_id = TEST_APB;
       "mixed": test_id = TEST_MIXED;
+      "clean": test_id = TEST_CLEAN;
+      "returns": test_id = TEST_RETURNS;
+      "restart": test_id = TEST_RESTART;
+      "dry_div": test_id = TEST_DRY_DIV;
+      "dry_main": test_id = TEST_DRY_MAIN;
+      "rule": test_id = TEST_RULE;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_id = -1;
       end
     endcase
+    phase_id = test_id;
+    phase_base = 0;
     clk_stopped = test_id == TEST_BIST;
     pclk_stopped = test_id == TEST_BIST;
     #1;
