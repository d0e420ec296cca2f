`timescale 1ns/1ps
// Gate-level bench of the routed block, one run per +test
module hsw_gate_tb;

  localparam int CHAINS = 61;
  localparam int GROUPS = 5;
  localparam int MAX_PERIODS = 1024;
  localparam real CLK_PERIOD = `CORE_PERIOD_NS;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam bit [31:0] IDCODE = 32'h1485_3001;

  // ports
  logic clk;
  logic rst_n;
  logic [127:0] dm_data;
  logic [7:0] dm_valid;
  logic [7:0] dm_frame_start;
  logic [7:0] dm_cw_start;
  logic [7:0] dm_cw_end;
  logic [7:0] dm_cw_pass;
  logic [127:0] dm_cw_mse;
  wire [63:0] fr_data;
  wire [3:0] fr_valid;
  wire [3:0] fr_frame_start;
  wire [3:0] fr_cw_start;
  wire [3:0] fr_cw_pass;
  wire [3:0] fr_branch;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  logic test_mode;
  logic scan_en;
  logic [4:0] test_clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  hsw_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dm_data(dm_data),
    .dm_valid(dm_valid),
    .dm_frame_start(dm_frame_start),
    .dm_cw_start(dm_cw_start),
    .dm_cw_end(dm_cw_end),
    .dm_cw_pass(dm_cw_pass),
    .dm_cw_mse(dm_cw_mse),
    .fr_data(fr_data),
    .fr_valid(fr_valid),
    .fr_frame_start(fr_frame_start),
    .fr_cw_start(fr_cw_start),
    .fr_cw_pass(fr_cw_pass),
    .fr_branch(fr_branch),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_clk(test_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int errors;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("GATE FAIL %s: %s (%0t)", test_name, msg, $time);
    else if (errors == 41)
      $display("GATE FAIL %s: further faults are counted but not shown", test_name);
  endfunction

  task automatic finish_run();
    report_sram_idle();
    if (errors == 0)
      $display("GATE PASS %s", test_name);
    else
      $error("GATE FAIL %s: %0d faults", test_name, errors);
    $finish;
  endtask

  // functional clocks, each started by the run
  bit clk_on;
  bit pclk_on;
  bit tck_on;

  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = clk_on ? ~clk : 1'b0;
    end
  end

  initial begin
    pclk = 0;
    #3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = pclk_on ? ~pclk : 1'b0;
    end
  end

  initial begin
    tck = 0;
    #7;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_on ? ~tck : 1'b0;
    end
  end

  // scan_en protocol: test clocks low from 50 ns before a change to 50 ns after it, and
  // scan_en low for at least 150 ns
  realtime last_test_clk_edge = -1000.0;
  realtime last_scan_en_change = -1000.0;
  bit protocol_on;

  always @(test_clk) if (protocol_on) begin
    if ($realtime - last_scan_en_change < 50.0)
      fail($sformatf("protocol: test clock edge %0.1f ns after a scan_en change", $realtime - last_scan_en_change));
    last_test_clk_edge = $realtime;
  end

  always @(scan_en) if (protocol_on) begin
    if (test_clk !== 5'b0)
      fail("protocol: scan_en changed while a test clock was high");
    if ($realtime - last_test_clk_edge < 50.0)
      fail($sformatf("protocol: scan_en changed %0.1f ns after a test clock edge", $realtime - last_test_clk_edge));
    if (test_mode === 1'b1 && scan_en === 1'b1 && $realtime - last_scan_en_change < 150.0)
      fail($sformatf("protocol: scan_en was low for only %0.1f ns", $realtime - last_scan_en_change));
    last_scan_en_change = $realtime;
  end

  //--------------------------------------------------------------------------
  // chains

  int chain_group[CHAINS];
  int chain_length[CHAINS];

  // port, shift group and length of every chain, from the stitching reports
  task automatic read_chains();
    string path;
    int file;
    int port;
    int group;
    int length;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
      finish_run();
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    while ($fscanf(file, "%d %d %d\n", port, group, length) == 3) begin
      if (port != count || group < 0 || group >= GROUPS || length < 1 || length > MAX_PERIODS / 2)
        fail($sformatf("%s: bad row %0d %0d %0d", path, port, group, length));
      else begin
        chain_group[port] = group;
        chain_length[port] = length;
      end
      count++;
    end
    if (!$feof(file) || count != CHAINS)
      fail($sformatf("%s: %0d chains read, expected %0d", path, count, CHAINS));
    $fclose(file);
    if (errors != 0)
      finish_run();
  endtask

  // the five core outputs and the APB output of the clock controller
  wire [5:0] occ_out = {dut.\u_occ.u_mux_apb.u_mux .X, dut.\u_occ.u_mux_core4.u_mux .X,
                        dut.\u_occ.u_mux_core3.u_mux .X, dut.\u_occ.u_mux_core2.u_mux .X,
                        dut.\u_occ.u_mux_core1.u_mux .X, dut.\u_occ.u_mux_core0.u_mux .X};
  wire [3:0] slice_clk = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};
  string occ_name[6] = '{"clk_occ[0]", "clk_occ[1]", "clk_occ[2]", "clk_occ[3]", "clk_occ[4]", "pclk_occ"};

  // one pseudo-random stream per chain
  bit shift_in[CHAINS][MAX_PERIODS];
  logic shift_out[CHAINS][MAX_PERIODS];

  task automatic make_patterns(int periods);
    bit [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h85EB_CA6B);
      for (int k = 0; k < periods; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        shift_in[i][k] = state[11];
      end
    end
  endtask

  int shift_periods_done;
  bit follow_check;

  // Shift periods of the five staggered test clocks, in 5 ns steps: group g rises at 10 ns * g
  // in each 50 ns period and falls 25 ns later. At each falling edge the group's scan_out bits
  // are sampled and its scan_in bits take the next value, so period k shifts in shift_in[k].
  task automatic shift(int periods);
    int first = shift_periods_done;
    int follow_faults = 0;
    string follow_first;
    for (int t = 0; t <= periods * 50 + 40; t += 5) begin
      for (int g = 0; g < GROUPS; g++) begin
        int rise = t - 10 * g;
        int fall = rise - 25;
        if (rise >= 0 && rise % 50 == 0 && rise / 50 < periods)
          test_clk[g] = 1'b1;
        if (fall >= 0 && fall % 50 == 0 && fall / 50 < periods) begin
          int k = first + fall / 50;
          for (int i = 0; i < CHAINS; i++)
            if (chain_group[i] == g) begin
              shift_out[i][k] = scan_out[i];
              scan_in[i] = shift_in[i][k + 1];
            end
          test_clk[g] = 1'b0;
        end
      end
      #1;
      if (follow_check && occ_out !== {test_clk[0], test_clk}) begin
        if (follow_faults == 0)
          follow_first = $sformatf("%b, expected %b at %0t", occ_out, {test_clk[0], test_clk}, $time);
        follow_faults++;
      end
      #4;
    end
    if (follow_faults != 0)
      fail($sformatf("shift: clock controller outputs differ from the test clocks %0d times, first %s",
                     follow_faults, follow_first));
    shift_periods_done = first + periods;
  endtask

  // The chain's length is the delay d at which scan_out repeats scan_in: after the edge of
  // period k the last flop holds shift_in[k - d + 1].
  function automatic int measure(int i, int periods);
    int found = -1;
    for (int d = 1; d <= periods - 32; d++) begin
      bit match = 1;
      for (int k = d - 1; k < periods && match; k++)
        if (shift_out[i][k] !== shift_in[i][k - d + 1])
          match = 0;
      if (match) begin
        if (found < 0)
          found = d;
        else
          return -2;
      end
    end
    return found;
  endfunction

  task automatic enter_shift();
    test_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
  endtask

  // A timed run first holds every reset with the clocks stopped for +settle_ns, so that the
  // netlist settles from its unknown start before the first clock edge.
  task automatic start_clocks();
    int settle_ns = 0;
    void'($value$plusargs("settle_ns=%d", settle_ns));
    if (settle_ns > 0) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      trst_n = 1'b0;
      #(settle_ns);
    end
    clk_on = 1;
    pclk_on = 1;
    tck_on = 1;
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_shift();
    int periods = 300;
    int vcd_from = -1;
    string vcd_path;
    int measured;
    void'($value$plusargs("periods=%d", periods));
    if (periods > MAX_PERIODS - 2 || periods < 250)
      fail($sformatf("+periods=%0d out of range", periods));
    read_chains();
    make_patterns(periods + 1);
    start_clocks();
    reset_block();
    enter_shift();
    scan_in = '0;
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = shift_in[i][0];
    follow_check = 1;

    // switching activity of the loaded chains, from +vcd_from on
    if ($value$plusargs("vcd=%s", vcd_path) && $value$plusargs("vcd_from=%d", vcd_from)) begin
      shift(vcd_from);
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_slice0);
      $dumpvars(1, dut.u_slice1);
      $dumpvars(1, dut.u_slice2);
      $dumpvars(1, dut.u_slice3);
      $display("VCD from %0.3f ns, shift period %0d", $realtime, vcd_from);
      shift(periods - vcd_from);
      $dumpflush;
      $display("VCD to %0.3f ns, shift period %0d", $realtime, periods);
    end else
      shift(periods);

    $display("chain  port  group  expected  measured");
    for (int i = 0; i < CHAINS; i++) begin
      measured = measure(i, periods);
      $display("%5d  %4d  %5d  %8d  %8d", i, i, chain_group[i], chain_length[i], measured);
      if (measured == -1)
        fail($sformatf("scan_out[%0d] never gives back the pattern of scan_in[%0d]", i, i));
      else if (measured == -2)
        fail($sformatf("scan_out[%0d] matches scan_in[%0d] at more than one length", i, i));
      else if (measured != chain_length[i])
        fail($sformatf("chain at scan_in[%0d] measures %0d flops, the stitching report has %0d",
                       i, measured, chain_length[i]));
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // capture through the clock controller

  bit count_on;
  int pulses[6];
  realtime pulse_rise[6][4];
  realtime pulse_fall[6][4];
  int slice_pulses[4];
  bit unknown_seen[6];

  for (genvar o = 0; o < 6; o++) begin : g_count
    always @(occ_out[o]) if (count_on) begin
      if ($isunknown(occ_out[o]))
        unknown_seen[o] = 1;
      else if (occ_out[o] === 1'b1) begin
        if (pulses[o] < 4)
          pulse_rise[o][pulses[o]] = $realtime;
        pulses[o]++;
      end else if (pulses[o] > 0 && pulses[o] <= 4)
        pulse_fall[o][pulses[o] - 1] = $realtime;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_slice_count
    always @(posedge slice_clk[c]) if (count_on)
      slice_pulses[c]++;
  end

  // scan_en low for the given time, between dead periods; then check two pulses per output
  task automatic capture(int number, realtime low_time);
    // A timed run may allow for the clock network's unequal rise and fall delays in the pulse width.
    real tolerance = 0.01;
    void'($value$plusargs("pulse_tolerance_ns=%f", tolerance));
    for (int o = 0; o < 6; o++) begin
      pulses[o] = 0;
      unknown_seen[o] = 0;
    end
    for (int c = 0; c < 4; c++)
      slice_pulses[c] = 0;
    #60;
    count_on = 1;
    scan_en = 1'b0;
    #(low_time);
    scan_en = 1'b1;
    count_on = 0;
    #60;
    for (int o = 0; o < 6; o++) begin
      realtime period = o == 5 ? PCLK_PERIOD : CLK_PERIOD;
      if (unknown_seen[o])
        fail($sformatf("capture %0d: %s went unknown", number, occ_name[o]));
      if (pulses[o] != 2)
        fail($sformatf("capture %0d: %s gave %0d pulses, expected 2", number, occ_name[o], pulses[o]));
      else begin
        realtime spacing = pulse_rise[o][1] - pulse_rise[o][0];
        realtime width0 = pulse_fall[o][0] - pulse_rise[o][0];
        realtime width1 = pulse_fall[o][1] - pulse_rise[o][1];
        $display("capture %0d: %s 2 pulses, rising at %0.3f and %0.3f ns after scan_en fell, %0.3f ns apart, high %0.3f and %0.3f ns",
                 number, occ_name[o], pulse_rise[o][0] - last_scan_en_change + low_time,
                 pulse_rise[o][1] - last_scan_en_change + low_time, spacing, width0, width1);
        if (spacing < period - 0.01 || spacing > period + 0.01)
          fail($sformatf("capture %0d: %s pulses %0.3f ns apart, expected %0.3f", number, occ_name[o], spacing, period));
        if (width0 < period / 2.0 - tolerance || width1 < period / 2.0 - tolerance)
          fail($sformatf("capture %0d: %s pulse narrower than half a period", number, occ_name[o]));
      end
    end
    for (int c = 0; c < 4; c++)
      if (slice_pulses[c] != 2)
        fail($sformatf("capture %0d: u_slice%0d clk pin gave %0d pulses, expected 2", number, c, slice_pulses[c]));
  endtask

  // every output follows its test clock in shift
  task automatic shift_counted(int periods);
    for (int o = 0; o < 6; o++) begin
      pulses[o] = 0;
      unknown_seen[o] = 0;
    end
    count_on = 1;
    follow_check = 1;
    shift(periods);
    follow_check = 0;
    count_on = 0;
    for (int o = 0; o < 6; o++)
      if (pulses[o] != periods || unknown_seen[o])
        fail($sformatf("shift: %s gave %0d pulses in %0d periods%s", occ_name[o], pulses[o], periods,
                       unknown_seen[o] ? " and went unknown" : ""));
  endtask

  task automatic run_capture();
    read_chains();
    make_patterns(MAX_PERIODS);
    start_clocks();
    reset_block();
    enter_shift();
    scan_in = '0;
    shift_counted(220);
    capture(1, 200.0);
    shift_counted(10);
    capture(2, 150.0);
    shift_counted(10);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // SRAM enables in scan test

  // The enables of each macro, in the order of macro_name(): A_MEN, B_MEN, A_BIST_MEN, B_BIST_MEN
  localparam int MACROS = 8;
  string enable_name[4] = '{"A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN"};
  wire [3:0] sram_enable[MACROS];
  wire [MACROS-1:0] sram_clk;

  assign sram_enable[0] = {dut.u_slice0.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice0.\u_sram_main.u_ram .A_BIST_MEN,
                           dut.u_slice0.\u_sram_main.u_ram .B_MEN, dut.u_slice0.\u_sram_main.u_ram .A_MEN};
  assign sram_enable[1] = {dut.u_slice0.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice0.\u_sram_div.u_ram .A_BIST_MEN,
                           dut.u_slice0.\u_sram_div.u_ram .B_MEN, dut.u_slice0.\u_sram_div.u_ram .A_MEN};
  assign sram_enable[2] = {dut.u_slice1.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice1.\u_sram_main.u_ram .A_BIST_MEN,
                           dut.u_slice1.\u_sram_main.u_ram .B_MEN, dut.u_slice1.\u_sram_main.u_ram .A_MEN};
  assign sram_enable[3] = {dut.u_slice1.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice1.\u_sram_div.u_ram .A_BIST_MEN,
                           dut.u_slice1.\u_sram_div.u_ram .B_MEN, dut.u_slice1.\u_sram_div.u_ram .A_MEN};
  assign sram_enable[4] = {dut.u_slice2.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice2.\u_sram_main.u_ram .A_BIST_MEN,
                           dut.u_slice2.\u_sram_main.u_ram .B_MEN, dut.u_slice2.\u_sram_main.u_ram .A_MEN};
  assign sram_enable[5] = {dut.u_slice2.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice2.\u_sram_div.u_ram .A_BIST_MEN,
                           dut.u_slice2.\u_sram_div.u_ram .B_MEN, dut.u_slice2.\u_sram_div.u_ram .A_MEN};
  assign sram_enable[6] = {dut.u_slice3.\u_sram_main.u_ram .B_BIST_MEN, dut.u_slice3.\u_sram_main.u_ram .A_BIST_MEN,
                           dut.u_slice3.\u_sram_main.u_ram .B_MEN, dut.u_slice3.\u_sram_main.u_ram .A_MEN};
  assign sram_enable[7] = {dut.u_slice3.\u_sram_div.u_ram .B_BIST_MEN, dut.u_slice3.\u_sram_div.u_ram .A_BIST_MEN,
                           dut.u_slice3.\u_sram_div.u_ram .B_MEN, dut.u_slice3.\u_sram_div.u_ram .A_MEN};
  assign sram_clk = {dut.u_slice3.\u_sram_div.u_ram .A_CLK, dut.u_slice3.\u_sram_main.u_ram .A_CLK,
                     dut.u_slice2.\u_sram_div.u_ram .A_CLK, dut.u_slice2.\u_sram_main.u_ram .A_CLK,
                     dut.u_slice1.\u_sram_div.u_ram .A_CLK, dut.u_slice1.\u_sram_main.u_ram .A_CLK,
                     dut.u_slice0.\u_sram_div.u_ram .A_CLK, dut.u_slice0.\u_sram_main.u_ram .A_CLK};

  // From the rise of test_mode at the port to its fall, no enable pin may rise, to 1 or to x, and
  // every macro clock edge must find all four low. Each pin at fault gets a line of its own at the
  // end of the run, past the limit of fail().
  int enable_rises[MACROS][4];
  realtime enable_first[MACROS][4];
  int enabled_edges[MACROS];
  realtime enabled_first[MACROS];
  int idle_edges;
  realtime test_mode_rise = -1.0;
  realtime test_mode_time;

  always @(test_mode)
    if (test_mode === 1'b1)
      test_mode_rise = $realtime;
    else if (test_mode_rise >= 0.0) begin
      test_mode_time += $realtime - test_mode_rise;
      test_mode_rise = -1.0;
    end

  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    for (genvar p = 0; p < 4; p++) begin : g_enable
      always @(posedge sram_enable[m][p]) if (test_mode === 1'b1) begin
        if (enable_rises[m][p] == 0)
          enable_first[m][p] = $realtime;
        enable_rises[m][p]++;
      end
    end

    always @(posedge sram_clk[m]) if (test_mode === 1'b1) begin
      if (sram_enable[m] !== 4'b0000) begin
        if (enabled_edges[m] == 0)
          enabled_first[m] = $realtime;
        enabled_edges[m]++;
      end else
        idle_edges++;
    end
  end

  function automatic void report_sram_idle();
    int rises = 0;
    int enabled = 0;
    realtime high = test_mode_time;
    if (test_mode === 1'b1 && test_mode_rise >= 0.0)
      high += $realtime - test_mode_rise;
    for (int m = 0; m < MACROS; m++) begin
      for (int p = 0; p < 4; p++)
        if (enable_rises[m][p] != 0) begin
          errors++;
          $display("GATE FAIL %s: SRAM enable %s.%s rose %0d times while test_mode was 1, first at %0.3f ns",
                   test_name, macro_name(m), enable_name[p], enable_rises[m][p], enable_first[m][p]);
          rises += enable_rises[m][p];
        end
      if (enabled_edges[m] != 0) begin
        errors++;
        $display("GATE FAIL %s: SRAM %s had an enable high or unknown at %0d clock edges while test_mode was 1, first at %0.3f ns",
                 test_name, macro_name(m), enabled_edges[m], enabled_first[m]);
        enabled += enabled_edges[m];
      end
    end
    $display("SRAM idle: test_mode high for %0.1f ns, %0d rises of the %0d enable pins and %0d macro clock edges with an enable not low in that time, %0d with all low",
             high, rises, MACROS * 4, enabled, idle_edges);
  endfunction

  //--------------------------------------------------------------------------
  // at-speed capture: every chain loaded, two pulses from the clock controller, every chain unloaded

  string unload_text[CHAINS];

  task automatic write_unload(string path);
    int file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end
    for (int i = 0; i < CHAINS; i++)
      $fwrite(file, "%0d %s\n", i, unload_text[i]);
    $fclose(file);
  endtask

  // The reference holds the unload of the same stimulus from another run, one line per chain.
  task automatic compare_unload(string path);
    int file;
    int port;
    string text;
    int count = 0;
    int differ = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fscanf(file, "%d %s\n", port, text) == 2) begin
      if (port != count || text.len() != unload_text[port].len())
        fail($sformatf("%s: bad row for chain %0d", path, port));
      else
        for (int j = 0; j < text.len(); j++)
          if (text[j] != unload_text[port][j]) begin
            differ++;
            fail($sformatf("scan_out[%0d] unload bit %0d is %s, the reference has %s (%s)", port, j,
                           unload_text[port].substr(j, j), text.substr(j, j), j < chain_length[port] ?
                           $sformatf("flop %0d of %0d from scan_in", chain_length[port] - j, chain_length[port]) :
                           "shifted in after the capture"));
          end
      count++;
    end
    if (!$feof(file) || count != CHAINS)
      fail($sformatf("%s: %0d chains read, expected %0d", path, count, CHAINS));
    $fclose(file);
    $display("atspeed: %0d unload bits differ from %s", differ, path);
  endtask

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "z" : "x";
  endfunction

  // After a load of n periods, flop p of a chain of length l (p = 1 at scan_in) holds shift_in[n - p],
  // and unload bit j (0 before the first unload edge) shows flop l - j, so without a capture bit j
  // would be shift_in[n - l + j] for every j.
  task automatic run_atspeed();
    int load = 0;
    int bits = 0;
    int unknown = 0;
    int captured = 0;
    string path;
    read_chains();
    for (int i = 0; i < CHAINS; i++)
      if (chain_length[i] > load)
        load = chain_length[i];
    make_patterns(2 * load + 2);
    start_clocks();
    reset_block();
    enter_shift();
    scan_in = '0;
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = shift_in[i][0];
    follow_check = 1;
    shift(load);
    follow_check = 0;

    capture(1, 200.0);

    for (int i = 0; i < CHAINS; i++)
      unload_text[i] = bit_text(scan_out[i]);
    follow_check = 1;
    shift(load);
    follow_check = 0;
    for (int i = 0; i < CHAINS; i++) begin
      for (int j = 1; j <= load; j++)
        unload_text[i] = {unload_text[i], bit_text(shift_out[i][load + j - 1])};
      for (int j = 0; j <= load; j++) begin
        bits++;
        if (unload_text[i][j] == "x" || unload_text[i][j] == "z")
          unknown++;
        else if (unload_text[i][j] != (shift_in[i][load - chain_length[i] + j] ? "1" : "0"))
          captured++;
      end
    end
    $display("atspeed: %0d chains loaded and unloaded in %0d periods each, %0d unload bits, %0d unknown, %0d changed by the capture",
             CHAINS, load, bits, unknown, captured);

    if ($value$plusargs("unload=%s", path))
      write_unload(path);
    if ($value$plusargs("unload_ref=%s", path))
      compare_unload(path);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // TAP and APB

  task automatic tap_step(bit m, bit d, output bit o);
    @(negedge tck);
    o = tdo;
    tms = m;
    tdi = d;
  endtask

  task automatic tap_clock(bit m);
    bit o;
    tap_step(m, 1'b0, o);
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_clock(1'b1);
    tap_clock(1'b0);
  endtask

  // from Run-Test/Idle back to it
  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    bit o;
    tap_clock(1'b1);
    tap_clock(1'b1);
    tap_clock(1'b0);
    tap_clock(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], o);
      captured[i] = o;
    end
    tap_clock(1'b1);
    tap_clock(1'b0);
  endtask

  task automatic tap_dr(int n, bit [31:0] data_in, output logic [31:0] data_out);
    bit o;
    logic lo;
    data_out = 'x;
    tap_clock(1'b1);
    tap_clock(1'b0);
    tap_clock(1'b0);
    for (int i = 0; i < n; i++) begin
      @(negedge tck);
      lo = tdo;
      tms = i == n - 1;
      tdi = data_in[i];
      data_out[i] = lo;
    end
    tap_clock(1'b1);
    tap_clock(1'b0);
  endtask

  task automatic tap_load_ir(bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR shifted out %b, expected 0101", captured));
  endtask

  task automatic apb_read(bit [11:0] addr, output logic [31:0] data, output logic err);
    @(posedge pclk);
    #2;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = addr;
    pstrb = 4'h0;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge pclk);
      #1;
      if (pready === 1'b1)
        break;
    end
    if (pready !== 1'b1)
      fail($sformatf("APB read of %03h: no pready", addr));
    data = prdata;
    err = pslverr;
    #2;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // memory BIST from the TAP

  longint clk_cycles;
  always @(posedge clk)
    clk_cycles++;

  function automatic string macro_name(int b);
    return $sformatf("u_slice%0d.u_sram_%s.u_ram", b / 2, b % 2 ? "div" : "main");
  endfunction

  task automatic run_bist();
    logic [31:0] v;
    logic err;
    logic [31:0] d;
    logic [9:0] st;
    longint t_start;
    longint t_done;
    int polls = 0;
    start_clocks();

    // power-on order of the RTL bench: presetn, trst_n, then rst_n
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    #13;
    trst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;

    // core_ready in STATUS once the configuration is replayed
    v = '0;
    for (int i = 0; i < 200 && v[0] !== 1'b1; i++)
      apb_read(12'h004, v, err);
    if (v[0] !== 1'b1)
      fail($sformatf("STATUS %08h: no core_ready after reset", v));
    tap_reset();
    tap_dr(32, 32'h0, d);
    if (d !== IDCODE)
      fail($sformatf("IDCODE read %08h, expected %08h", d, IDCODE));

    // MBIST_CTRL, Update-DR with 1
    tap_load_ir(4'b1000);
    t_start = clk_cycles;
    tap_dr(1, 32'h1, d);
    if (d[0] !== 1'b0)
      fail($sformatf("MBIST_CTRL captured %b, expected 0", d[0]));

    // MBIST_STATUS until busy falls
    st = 10'h1;
    while (st[0] !== 1'b0 && errors == 0) begin
      tap_load_ir(4'b1001);
      tap_dr(10, 32'h0, d);
      st = d[9:0];
      polls++;
      if ($isunknown(st))
        fail($sformatf("MBIST_STATUS %b is unknown", st));
      if (polls == 1 && st[0] !== 1'b1)
        fail($sformatf("MBIST_STATUS %03h does not show busy after the start", st));
      if (clk_cycles - t_start > 12000)
        fail("BIST did not complete within 12,000 clk cycles of its start");
    end
    t_done = clk_cycles;
    $display("BIST done within %0d clk cycles of the start, MBIST_STATUS fail %08b done %b busy %b",
             t_done - t_start, st[9:2], st[1], st[0]);
    if (st[1] !== 1'b1)
      fail("MBIST_STATUS does not show done");
    for (int b = 0; b < 8; b++)
      if (st[2 + b] !== 1'b0)
        fail($sformatf("BIST failure of %s (fail bit %0d)", macro_name(b), b));
    if (t_done - t_start < 10240)
      fail($sformatf("BIST completed after only %0d cycles", t_done - t_start));

    // the result in APB STATUS
    apb_read(12'h004, v, err);
    $display("STATUS %08h", v);
    if (v[9] !== 1'b1 || v[8] !== 1'b0 || v[23:16] !== st[9:2] || v[10] !== |st[9:2])
      fail($sformatf("STATUS %08h does not mirror MBIST_STATUS %03h", v, st));
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // control outputs from an all-X start

  function automatic void check_bits(string name, logic [63:0] value, int width, string when);
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        fail($sformatf("%s[%0d] is %b %s", name, i, value[i], when));
  endfunction

  function automatic void check_control(string when);
    check_bits("fr_valid", 64'(fr_valid), 4, when);
    check_bits("fr_frame_start", 64'(fr_frame_start), 4, when);
    check_bits("fr_cw_start", 64'(fr_cw_start), 4, when);
    check_bits("fr_cw_pass", 64'(fr_cw_pass), 4, when);
    check_bits("fr_branch", 64'(fr_branch), 4, when);
    check_bits("pready", 64'(pready), 1, when);
    check_bits("pslverr", 64'(pslverr), 1, when);
    check_bits("tdo", 64'(tdo), 1, when);
    check_bits("scan_out", 64'(scan_out), CHAINS, when);
  endfunction

  task automatic run_reset();
    int checked = 0;
    // resets asserted with every clock stopped, after a look at the unknown start
    #4;
    if (fr_valid !== 4'bxxxx || pready !== 1'bx || tdo !== 1'bx)
      fail($sformatf("no all-X start: fr_valid %b, pready %b, tdo %b before the resets", fr_valid, pready, tdo));
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #20;
    check_control("in reset, before any clock edge");

    // clocks in reset
    clk_on = 1;
    pclk_on = 1;
    tck_on = 1;
    repeat (3) @(posedge tck);
    check_control("in reset, after three tck periods");

    // release in the RTL bench's order, then a few cycles of each clock
    @(negedge pclk);
    presetn = 1'b1;
    #13;
    trst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (8) @(posedge tck) begin
      #1;
      check_control($sformatf("%0d tck periods after the resets", ++checked));
    end
    $display("control outputs checked in reset and at %0d points after it", checked);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // start

  initial begin
    errors = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_clk = '0;
    scan_in = '0;
    dm_data = '0;
    dm_valid = '0;
    dm_frame_start = '0;
    dm_cw_start = '0;
    dm_cw_end = '0;
    dm_cw_pass = '0;
    dm_cw_mse = '0;
    shift_periods_done = 0;
    count_on = 0;
    #1;
    protocol_on = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "shift": run_shift();
      "capture": run_capture();
      "bist": run_bist();
      "reset": run_reset();
      "atspeed": run_atspeed();
      default: begin
        fail("unknown +test");
        finish_run();
      end
    endcase
  end

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: no end within 2 ms");
    finish_run();
  end

endmodule
