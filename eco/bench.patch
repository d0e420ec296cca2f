--- a/tb/hsw_tb.sv
+++ b/tb/hsw_tb.sv
@@ -2490,6 +2490,47 @@
     end_of_run();
   endtask
 
+  // the next n words of slice c, from the one after the last sampled, lie inside the codeword
+  // that the port is sending
+  function automatic bit inside_codeword(int n);
+    for (int c = 0; c < 4; c++)
+      if (cur_cw[c] == null || cur_pos[c] + n > cur_cw[c].words.size())
+        return 0;
+    return 1;
+  endfunction
+
+  // A second capture, still before any shift. The macros take no read in either capture, so their
+  // read data stay at the last word read before test_mode rose, which the first capture left in the
+  // selection register. The port then shows that word at both pulses, in place of the word after it.
+  task automatic second_capture();
+    bit [15:0] expected[4];
+    bit [15:0] next[4];
+    for (int c = 0; c < 4; c++) begin
+      if (cur_cw[c] == null || cur_pos[c] + 2 > cur_cw[c].words.size()) begin
+        fail($sformatf("stimulus: slice %0d is not inside a codeword for the second capture", c));
+        return;
+      end
+      expected[c] = cur_cw[c].words[cur_pos[c]];
+      next[c] = cur_cw[c].words[cur_pos[c] + 1];
+    end
+    scan_en = 0;
+    #200;
+    for (int c = 0; c < 4; c++) begin
+      if (fr_valid[c] !== 1'b1 || fr_cw_start[c] !== 1'b0)
+        fail($sformatf("slice %0d: after the second capture fr_valid %b cw_start %b, expected a word inside a codeword",
+                       c, fr_valid[c], fr_cw_start[c]));
+      else if (fr_data[16*c +: 16] !== expected[c])
+        fail($sformatf("slice %0d: the second capture shows %04h, expected %04h, the last word read before test_mode rose (%04h follows it)",
+                       c, fr_data[16*c +: 16], expected[c], next[c]));
+    end
+    for (int c = 0; c < 4; c++)
+      if (next[c] == expected[c])
+        $display("slice %0d: the second capture's word equals the one after it, so a read in capture would not show", c);
+    #10;
+    scan_en = 1;
+    #60;
+  endtask
+
   task automatic run_scan();
     longint settle;
     for (int c = 0; c < 4; c++)
@@ -2502,17 +2543,19 @@
     // this read leaves the ID address in the APB request registers for the capture
     apb_expect_read(12'h000, APB_ID, 0, "ID before test mode");
 
-    // wait for a stretch in which every output moves on each cycle
+    // Wait for a stretch in which every output moves on each cycle, and stop where the next four
+    // words of every slice lie inside the codeword on the port, which both captures below need.
     settle = 0;
-    while (settle < 8 && !finished) begin
+    while (!finished) begin
       @(negedge clk);
+      #1;
       settle = (fr_valid === 4'b1111) ? settle + 1 : 0;
+      if (settle > 8 && inside_codeword(4))
+        break;
     end
 
     // Shift mode is entered with clk and pclk stopped low, so that test_mode settles before
     // their next edge.
-    @(negedge clk);
-    #1;
     clk_stopped = 1;
     pclk_stopped = 1;
     traffic_frozen = 1;
@@ -2568,6 +2611,7 @@
     #10;
     scan_en = 1;
     #60;
+    second_capture();
     shift_reset_status();
 
     // shift past the longest chain, read ID on test_clk[0], capture again, shift
@@ -2579,7 +2623,8 @@
     #60;
     shift_periods(20);
 
-    // back to functional mode and a full reset, again with clk and pclk stopped
+    // Back to functional mode with clk and pclk stopped. Every reset is asserted before they
+    // start again, since the registers hold shifted data.
     @(negedge clk);
     #1;
     clk_stopped = 1;
@@ -2588,13 +2633,13 @@
     test_mode = 0;
     scan_en = 0;
     #60;
-    clk_stopped = 0;
-    pclk_stopped = 0;
     scan_en_watch = 0;
     presetn = 0;
     trst_n = 0;
     core_reset_assert();
     regmap.reset();
+    clk_stopped = 0;
+    pclk_stopped = 0;
     core_clocked = 1;
     monitor_on = 1;
     traffic_frozen = 0;
--- a/tb/hsw_sram_watch.sv
+++ b/tb/hsw_sram_watch.sv
@@ -0,0 +1,120 @@
+// Checks of the SRAM rule in scan test, bound into every macro. No enable may be on at a clock edge
+// while test_mode is 1, and no word may change between the rise of test_mode and its fall. They reach
+// inside the design, so they stay out of the sign-off bench and run in make bench-sram-idle.
+module hsw_sram_watch (
+  input logic a_clk,
+  input logic a_men,
+  input logic b_clk,
+  input logic b_men,
+  input logic a_bist_clk,
+  input logic a_bist_men,
+  input logic b_bist_clk,
+  input logic b_bist_men
+);
+
+  localparam int WORDS = 512;
+
+  string place;
+  logic [15:0] snapshot[WORDS];
+  bit snapped;
+  bit men_seen[4];
+  bit change_seen;
+  int enabled_edges;
+  int changed_words;
+  longint test_edges;
+  int windows;
+
+  // slice and macro from the instance path, which a flat netlist spells with escaped names
+  function automatic string where(string path);
+    int slice = -1;
+    string macro = "?";
+    for (int i = 0; i + 8 <= path.len(); i++) begin
+      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] inside {["0":"3"]})
+        slice = int'(path[i + 7]) - int'("0");
+      if (path.substr(i, i + 7) == "sram_div")
+        macro = "u_sram_div";
+      if (i + 9 <= path.len() && path.substr(i, i + 8) == "sram_main")
+        macro = "u_sram_main";
+    end
+    return $sformatf("slice %0d %s", slice, macro);
+  endfunction
+
+  initial place = where($sformatf("%m"));
+
+  function automatic void report(string msg);
+    $display("BENCH FAIL %s: %s %s (clk cycle %0d, %0t)", hsw_tb.test_name, place, msg, hsw_tb.cycle, $time);
+  endfunction
+
+  // Each pin reports its first enabled edge, and the run fails when test_mode falls.
+  function automatic void check_pin(int pin, string name, logic men);
+    if (hsw_tb.test_mode !== 1'b1)
+      return;
+    if (pin == 0)
+      test_edges++;
+    if (men === 1'b0)
+      return;
+    enabled_edges++;
+    if (!men_seen[pin])
+      report($sformatf("%s is %b at a clock edge in test mode", name, men));
+    men_seen[pin] = 1;
+  endfunction
+
+  always @(posedge a_clk) check_pin(0, "A_MEN", a_men);
+  always @(posedge b_clk) check_pin(1, "B_MEN", b_men);
+  always @(posedge a_bist_clk) check_pin(2, "A_BIST_MEN", a_bist_men);
+  always @(posedge b_bist_clk) check_pin(3, "B_BIST_MEN", b_bist_men);
+
+  function automatic int compare();
+    int changed = 0;
+    for (int i = 0; i < WORDS; i++)
+      if (i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== snapshot[i]) begin
+        if (changed == 0 && !change_seen)
+          report($sformatf("word %0d changed in test mode from %04h to %04h", i, snapshot[i],
+                           i_SRAM_2P_behavioral_bm_bist.mem_arr[i]));
+        changed++;
+      end
+    if (changed > 0)
+      change_seen = 1;
+    return changed;
+  endfunction
+
+  always @(posedge hsw_tb.test_mode) begin
+    for (int i = 0; i < WORDS; i++)
+      snapshot[i] = i_SRAM_2P_behavioral_bm_bist.mem_arr[i];
+    snapped = 1;
+    men_seen = '{default: 0};
+    change_seen = 0;
+    enabled_edges = 0;
+  end
+
+  // writes land at a rising edge, so each falling edge in test mode sees them
+  always @(negedge a_clk)
+    if (hsw_tb.test_mode === 1'b1 && snapped)
+      void'(compare());
+
+  always @(negedge hsw_tb.test_mode)
+    if (snapped) begin
+      changed_words = compare();
+      windows++;
+      snapped = 0;
+      if (enabled_edges > 0 || changed_words > 0)
+        hsw_tb.fail($sformatf("%s: %0d enabled edges and %0d changed words between the rise and fall of test_mode",
+                              place, enabled_edges, changed_words));
+    end
+
+  final
+    $display("SRAM WATCH %s: %0d clock edges in test mode, %0d test_mode windows compared", place, test_edges,
+             windows);
+
+endmodule
+
+bind RM_IHPSG13_2P_512x16_c2_bm_bist hsw_sram_watch u_sram_watch (
+  .a_clk(A_CLK),
+  .a_men(A_MEN),
+  .b_clk(B_CLK),
+  .b_men(B_MEN),
+  .a_bist_clk(A_BIST_CLK),
+  .a_bist_men(A_BIST_MEN),
+  .b_bist_clk(B_BIST_CLK),
+  .b_bist_men(B_BIST_MEN)
+);
