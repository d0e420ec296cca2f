// On-chip clock controller: one core channel with five outputs and one APB channel.
// Each output is a clock mux that takes the functional path, or test_clk in shift (scan_en = 1 in
// test mode). The functional path runs through a clock gate that is always open outside test mode
// and, in capture, opens for exactly two cycles, two cycles after the channel's synchronized
// copy of scan_en is seen low, and not again until scan_en has been high.
module hsw_occ (
  input  logic       clk,
  input  logic       pclk,
  input  logic [4:0] test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] clk_occ,
  output logic       pclk_occ
);

  logic test_select;
  logic functional_mode;

  assign test_select = scan_en & test_mode;
  assign functional_mode = ~test_mode;

  // core channel pulse control
  // These flops run on the raw clock and are held in reset outside test mode, so the gate
  // stays closed in capture until scan_en has been seen high once.
  logic core_scan_en;
  logic core_scan_en_last;
  logic core_gate_enable;
  logic core_pulse_second;
  logic core_gated_clk;

  hsw_sync u_core_scan_en_sync (
    .clk  (clk),
    .rst_n(test_mode),
    .d    (scan_en),
    .q    (core_scan_en)
  );

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      core_scan_en_last <= 1'b0;
      core_gate_enable <= 1'b0;
      core_pulse_second <= 1'b0;
    end else begin
      core_scan_en_last <= core_scan_en;
      core_gate_enable <= (core_scan_en_last & ~core_scan_en) | (core_gate_enable & ~core_pulse_second);
      core_pulse_second <= core_gate_enable & ~core_pulse_second;
    end
  end

  // One gate feeds all five core muxes, so every group gets the same two edges and the
  // five paths differ only in their mux and tree.
  hsw_clock_gate u_gate_core (
    .clk        (clk),
    .enable     (core_gate_enable),
    .test_enable(functional_mode),
    .gated_clk  (core_gated_clk)
  );

  // core output muxes
  hsw_clock_mux u_mux_core0 (
    .clk0   (core_gated_clk),
    .clk1   (test_clk[0]),
    .select (test_select),
    .clk_out(clk_occ[0])
  );

  hsw_clock_mux u_mux_core1 (
    .clk0   (core_gated_clk),
    .clk1   (test_clk[1]),
    .select (test_select),
    .clk_out(clk_occ[1])
  );

  hsw_clock_mux u_mux_core2 (
    .clk0   (core_gated_clk),
    .clk1   (test_clk[2]),
    .select (test_select),
    .clk_out(clk_occ[2])
  );

  hsw_clock_mux u_mux_core3 (
    .clk0   (core_gated_clk),
    .clk1   (test_clk[3]),
    .select (test_select),
    .clk_out(clk_occ[3])
  );

  hsw_clock_mux u_mux_core4 (
    .clk0   (core_gated_clk),
    .clk1   (test_clk[4]),
    .select (test_select),
    .clk_out(clk_occ[4])
  );

  // APB channel pulse control
  logic apb_scan_en;
  logic apb_scan_en_last;
  logic apb_gate_enable;
  logic apb_pulse_second;
  logic apb_gated_clk;

  hsw_sync u_apb_scan_en_sync (
    .clk  (pclk),
    .rst_n(test_mode),
    .d    (scan_en),
    .q    (apb_scan_en)
  );

  always_ff @(posedge pclk or negedge test_mode) begin
    if (!test_mode) begin
      apb_scan_en_last <= 1'b0;
      apb_gate_enable <= 1'b0;
      apb_pulse_second <= 1'b0;
    end else begin
      apb_scan_en_last <= apb_scan_en;
      apb_gate_enable <= (apb_scan_en_last & ~apb_scan_en) | (apb_gate_enable & ~apb_pulse_second);
      apb_pulse_second <= apb_gate_enable & ~apb_pulse_second;
    end
  end

  hsw_clock_gate u_gate_apb (
    .clk        (pclk),
    .enable     (apb_gate_enable),
    .test_enable(functional_mode),
    .gated_clk  (apb_gated_clk)
  );

  // The APB flops belong to the top's shift group.
  hsw_clock_mux u_mux_apb (
    .clk0   (apb_gated_clk),
    .clk1   (test_clk[0]),
    .select (test_select),
    .clk_out(pclk_occ)
  );

  // scan_en protocol
  // We check the sampled form of the 50 ns dead period and the 150 ns capture window: five clk
  // samples before the change is seen, the change sample and four after it, and seventeen low
  // samples from the fall on. One sample more on either side can land outside a window that a
  // tester keeps exactly.
  a_dead_at_change : assert property (@(posedge clk) disable iff (!test_mode)
    $changed(scan_en) |-> test_clk == 5'b0);

  for (genvar ago = 1; ago <= 5; ago++) begin : g_dead_before
    a_dead_before : assert property (@(posedge clk) disable iff (!test_mode)
      $changed(scan_en) |-> $past(test_clk, ago) == 5'b0);
  end

  for (genvar ago = 1; ago <= 4; ago++) begin : g_dead_after
    a_dead_after : assert property (@(posedge clk) disable iff (!test_mode)
      $past(scan_en, ago) != $past(scan_en, ago + 1) |-> test_clk == 5'b0);
  end

  /* verilator lint_off TICKCOUNT */
  for (genvar ago = 1; ago <= 16; ago++) begin : g_capture_low
    a_capture_low : assert property (@(posedge clk) disable iff (!test_mode)
      $past(scan_en, ago + 1) && !$past(scan_en, ago) |-> !scan_en);
  end
  /* verilator lint_on TICKCOUNT */

endmodule
