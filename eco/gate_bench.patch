--- a/tb/gate/hsw_gate_tb.sv
+++ b/tb/gate/hsw_gate_tb.sv
@@ -100,6 +100,7 @@
   endfunction
 
   task automatic finish_run();
+    report_sram_idle();
     if (errors == 0)
       $display("GATE PASS %s", test_name);
     else
@@ -397,6 +398,9 @@
 
   // scan_en low for the given time, between dead periods; then check two pulses per output
   task automatic capture(int number, realtime low_time);
+    // A timed run may allow for the clock network's unequal rise and fall delays in the pulse width.
+    real tolerance = 0.01;
+    void'($value$plusargs("pulse_tolerance_ns=%f", tolerance));
     for (int o = 0; o < 6; o++) begin
       pulses[o] = 0;
       unknown_seen[o] = 0;
@@ -425,7 +429,7 @@
                  pulse_rise[o][1] - last_scan_en_change + low_time, spacing, width0, width1);
         if (spacing < period - 0.01 || spacing > period + 0.01)
           fail($sformatf("capture %0d: %s pulses %0.3f ns apart, expected %0.3f", number, occ_name[o], spacing, period));
-        if (width0 < period / 2.0 - 0.01 || width1 < period / 2.0 - 0.01)
+        if (width0 < period / 2.0 - tolerance || width1 < period / 2.0 - tolerance)
           fail($sformatf("capture %0d: %s pulse narrower than half a period", number, occ_name[o]));
       end
     end
@@ -467,6 +471,203 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // SRAM enables in scan test
+
+  // The enables of each macro, in the order of macro_name(): A_MEN, B_MEN, A_BIST_MEN, B_BIST_MEN
+  localparam int MACROS = 8;
+  string enable_name[4] = '{"A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN"};
+  wire [3:0] sram_enable[MACROS];
+  wire [MACROS-1:0] sram_clk;
+
+  assign sram_enable[0] = {dut.u_slice0.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice0.\u_sram_main.u_ram .A_BIST_MEN,
+                           dut.u_slice0.\u_sram_main.u_ram .B_MEN, dut.u_slice0.\u_sram_main.u_ram .A_MEN};
+  assign sram_enable[1] = {dut.u_slice0.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice0.\u_sram_div.u_ram .A_BIST_MEN,
+                           dut.u_slice0.\u_sram_div.u_ram .B_MEN, dut.u_slice0.\u_sram_div.u_ram .A_MEN};
+  assign sram_enable[2] = {dut.u_slice1.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice1.\u_sram_main.u_ram .A_BIST_MEN,
+                           dut.u_slice1.\u_sram_main.u_ram .B_MEN, dut.u_slice1.\u_sram_main.u_ram .A_MEN};
+  assign sram_enable[3] = {dut.u_slice1.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice1.\u_sram_div.u_ram .A_BIST_MEN,
+                           dut.u_slice1.\u_sram_div.u_ram .B_MEN, dut.u_slice1.\u_sram_div.u_ram .A_MEN};
+  assign sram_enable[4] = {dut.u_slice2.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice2.\u_sram_main.u_ram .A_BIST_MEN,
+                           dut.u_slice2.\u_sram_main.u_ram .B_MEN, dut.u_slice2.\u_sram_main.u_ram .A_MEN};
+  assign sram_enable[5] = {dut.u_slice2.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice2.\u_sram_div.u_ram .A_BIST_MEN,
+                           dut.u_slice2.\u_sram_div.u_ram .B_MEN, dut.u_slice2.\u_sram_div.u_ram .A_MEN};
+  assign sram_enable[6] = {dut.u_slice3.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice3.\u_sram_main.u_ram .A_BIST_MEN,
+                           dut.u_slice3.\u_sram_main.u_ram .B_MEN, dut.u_slice3.\u_sram_main.u_ram .A_MEN};
+  assign sram_enable[7] = {dut.u_slice3.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice3.\u_sram_div.u_ram .A_BIST_MEN,
+                           dut.u_slice3.\u_sram_div.u_ram .B_MEN, dut.u_slice3.\u_sram_div.u_ram .A_MEN};
+  assign sram_clk = {dut.u_slice3.\u_sram_div.u_ram .A_CLK, dut.u_slice3.\u_sram_main.u_ram .A_CLK,
+                     dut.u_slice2.\u_sram_div.u_ram .A_CLK, dut.u_slice2.\u_sram_main.u_ram .A_CLK,
+                     dut.u_slice1.\u_sram_div.u_ram .A_CLK, dut.u_slice1.\u_sram_main.u_ram .A_CLK,
+                     dut.u_slice0.\u_sram_div.u_ram .A_CLK, dut.u_slice0.\u_sram_main.u_ram .A_CLK};
+
+  // From the rise of test_mode at the port to its fall, no enable pin may rise, to 1 or to x, and
+  // every macro clock edge must find all four low. Each pin at fault gets a line of its own at the
+  // end of the run, past the limit of fail().
+  int enable_rises[MACROS][4];
+  realtime enable_first[MACROS][4];
+  int enabled_edges[MACROS];
+  realtime enabled_first[MACROS];
+  int idle_edges;
+  realtime test_mode_rise = -1.0;
+  realtime test_mode_time;
+
+  always @(test_mode)
+    if (test_mode === 1'b1)
+      test_mode_rise = $realtime;
+    else if (test_mode_rise >= 0.0) begin
+      test_mode_time += $realtime - test_mode_rise;
+      test_mode_rise = -1.0;
+    end
+
+  for (genvar m = 0; m < MACROS; m++) begin : g_sram
+    for (genvar p = 0; p < 4; p++) begin : g_enable
+      always @(posedge sram_enable[m][p]) if (test_mode === 1'b1) begin
+        if (enable_rises[m][p] == 0)
+          enable_first[m][p] = $realtime;
+        enable_rises[m][p]++;
+      end
+    end
+
+    always @(posedge sram_clk[m]) if (test_mode === 1'b1) begin
+      if (sram_enable[m] !== 4'b0000) begin
+        if (enabled_edges[m] == 0)
+          enabled_first[m] = $realtime;
+        enabled_edges[m]++;
+      end else
+        idle_edges++;
+    end
+  end
+
+  function automatic void report_sram_idle();
+    int rises = 0;
+    int enabled = 0;
+    realtime high = test_mode_time;
+    if (test_mode === 1'b1 && test_mode_rise >= 0.0)
+      high += $realtime - test_mode_rise;
+    for (int m = 0; m < MACROS; m++) begin
+      for (int p = 0; p < 4; p++)
+        if (enable_rises[m][p] != 0) begin
+          errors++;
+          $display("GATE FAIL %s: SRAM enable %s.%s rose %0d times while test_mode was 1, first at %0.3f ns",
+                   test_name, macro_name(m), enable_name[p], enable_rises[m][p], enable_first[m][p]);
+          rises += enable_rises[m][p];
+        end
+      if (enabled_edges[m] != 0) begin
+        errors++;
+        $display("GATE FAIL %s: SRAM %s had an enable high or unknown at %0d clock edges while test_mode was 1, first at %0.3f ns",
+                 test_name, macro_name(m), enabled_edges[m], enabled_first[m]);
+        enabled += enabled_edges[m];
+      end
+    end
+    $display("SRAM idle: test_mode high for %0.1f ns, %0d rises of the %0d enable pins and %0d macro clock edges with an enable not low in that time, %0d with all low",
+             high, rises, MACROS * 4, enabled, idle_edges);
+  endfunction
+
+  //--------------------------------------------------------------------------
+  // at-speed capture: every chain loaded, two pulses from the clock controller, every chain unloaded
+
+  string unload_text[CHAINS];
+
+  task automatic write_unload(string path);
+    int file = $fopen(path, "w");
+    if (file == 0) begin
+      fail($sformatf("cannot write %s", path));
+      return;
+    end
+    for (int i = 0; i < CHAINS; i++)
+      $fwrite(file, "%0d %s\n", i, unload_text[i]);
+    $fclose(file);
+  endtask
+
+  // The reference holds the unload of the same stimulus from another run, one line per chain.
+  task automatic compare_unload(string path);
+    int file;
+    int port;
+    string text;
+    int count = 0;
+    int differ = 0;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot read %s", path));
+      return;
+    end
+    while ($fscanf(file, "%d %s\n", port, text) == 2) begin
+      if (port != count || text.len() != unload_text[port].len())
+        fail($sformatf("%s: bad row for chain %0d", path, port));
+      else
+        for (int j = 0; j < text.len(); j++)
+          if (text[j] != unload_text[port][j]) begin
+            differ++;
+            fail($sformatf("scan_out[%0d] unload bit %0d is %s, the reference has %s (%s)", port, j,
+                           unload_text[port].substr(j, j), text.substr(j, j), j < chain_length[port] ?
+                           $sformatf("flop %0d of %0d from scan_in", chain_length[port] - j, chain_length[port]) :
+                           "shifted in after the capture"));
+          end
+      count++;
+    end
+    if (!$feof(file) || count != CHAINS)
+      fail($sformatf("%s: %0d chains read, expected %0d", path, count, CHAINS));
+    $fclose(file);
+    $display("atspeed: %0d unload bits differ from %s", differ, path);
+  endtask
+
+  function automatic string bit_text(logic value);
+    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "z" : "x";
+  endfunction
+
+  // After a load of n periods, flop p of a chain of length l (p = 1 at scan_in) holds shift_in[n - p],
+  // and unload bit j (0 before the first unload edge) shows flop l - j, so without a capture bit j
+  // would be shift_in[n - l + j] for every j.
+  task automatic run_atspeed();
+    int load = 0;
+    int bits = 0;
+    int unknown = 0;
+    int captured = 0;
+    string path;
+    read_chains();
+    for (int i = 0; i < CHAINS; i++)
+      if (chain_length[i] > load)
+        load = chain_length[i];
+    make_patterns(2 * load + 2);
+    start_clocks();
+    reset_block();
+    enter_shift();
+    scan_in = '0;
+    for (int i = 0; i < CHAINS; i++)
+      scan_in[i] = shift_in[i][0];
+    follow_check = 1;
+    shift(load);
+    follow_check = 0;
+
+    capture(1, 200.0);
+
+    for (int i = 0; i < CHAINS; i++)
+      unload_text[i] = bit_text(scan_out[i]);
+    follow_check = 1;
+    shift(load);
+    follow_check = 0;
+    for (int i = 0; i < CHAINS; i++) begin
+      for (int j = 1; j <= load; j++)
+        unload_text[i] = {unload_text[i], bit_text(shift_out[i][load + j - 1])};
+      for (int j = 0; j <= load; j++) begin
+        bits++;
+        if (unload_text[i][j] == "x" || unload_text[i][j] == "z")
+          unknown++;
+        else if (unload_text[i][j] != (shift_in[i][load - chain_length[i] + j] ? "1" : "0"))
+          captured++;
+      end
+    end
+    $display("atspeed: %0d chains loaded and unloaded in %0d periods each, %0d unload bits, %0d unknown, %0d changed by the capture",
+             CHAINS, load, bits, unknown, captured);
+
+    if ($value$plusargs("unload=%s", path))
+      write_unload(path);
+    if ($value$plusargs("unload_ref=%s", path))
+      compare_unload(path);
+    finish_run();
+  endtask
+
+  //--------------------------------------------------------------------------
   // TAP and APB
 
   task automatic tap_step(bit m, bit d, output bit o);
@@ -733,6 +934,7 @@
       "capture": run_capture();
       "bist": run_bist();
       "reset": run_reset();
+      "atspeed": run_atspeed();
       default: begin
         fail("unknown +test");
         finish_run();
