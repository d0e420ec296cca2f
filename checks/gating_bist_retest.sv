`timescale 1ns/1ps
// Memory BIST run twice through the TAP: first with one read data bit of slice 2's main buffer
// stuck at 0, then clean. The second run must clear the collars' failure bits and pass all eight.
module gating_bist_retest;

  import hsw_pkg::*;

  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int RUN_LIMIT = 20000;
  localparam int FAULT_SLICE = 2;
  localparam int FAULT_BIT = 5;

  // ports
  logic                   clk = 0;
  logic                   rst_n = 1;
  logic                   pclk = 0;
  logic                   presetn = 1;
  logic                   tck = 0;
  logic                   trst_n = 1;
  logic                   tms = 1;
  logic                   tdi = 0;
  logic                   tdo;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic [63:0]            fr_data;
  logic [3:0]             fr_valid;
  logic [3:0]             fr_frame_start;
  logic [3:0]             fr_cw_start;
  logic [3:0]             fr_cw_pass;
  logic [3:0]             fr_branch;
  logic [SCAN_CHAINS-1:0] scan_out;

  real clk_period = `CORE_PERIOD_NS;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  always #10 pclk = ~pclk;
  always #25 tck = ~tck;

  hsw_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dm_data       ('0),
    .dm_valid      ('0),
    .dm_frame_start('0),
    .dm_cw_start   ('0),
    .dm_cw_end     ('0),
    .dm_cw_pass    ('0),
    .dm_cw_mse     ('0),
    .fr_data       (fr_data),
    .fr_valid      (fr_valid),
    .fr_frame_start(fr_frame_start),
    .fr_cw_start   (fr_cw_start),
    .fr_cw_pass    (fr_cw_pass),
    .fr_branch     (fr_branch),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         ('0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        ('0),
    .pstrb         ('0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .test_clk      ('0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int problems;
  longint cycle;

  always @(posedge clk) cycle++;

  function automatic void problem(int run, string msg);
    $display("BIST RETEST FAIL run %0d: %s (clk cycle %0d)", run, msg, cycle);
    problems++;
  endfunction

  // collar activity per run
  logic [3:0] collar_clear;
  logic [3:0] collar_hold;
  bit [3:0] clear_seen;
  bit [3:0] hold_seen;
  bit watching;

  assign collar_clear = {dut.u_slice3.u_bist_collar.clear_q, dut.u_slice2.u_bist_collar.clear_q,
                         dut.u_slice1.u_bist_collar.clear_q, dut.u_slice0.u_bist_collar.clear_q};
  assign collar_hold = {dut.u_slice3.u_bist_collar.hold, dut.u_slice2.u_bist_collar.hold,
                        dut.u_slice1.u_bist_collar.hold, dut.u_slice0.u_bist_collar.hold};

  always @(posedge clk)
    if (watching) begin
      clear_seen |= collar_clear;
      hold_seen |= collar_hold;
    end

  // TAP, one tck period a step: tdo is read and tms and tdi set at the falling edge
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    out = tdo;
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_walk(input bit mode);
    bit out;
    tap_step(mode, 1'b0, out);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input bit [3:0] code);
    bit out;
    tap_walk(1);
    tap_walk(1);
    tap_walk(0);
    tap_walk(0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], out);
    tap_walk(1);
    tap_walk(0);
  endtask

  task automatic tap_dr(input int length, input bit [31:0] data, output bit [31:0] captured);
    bit out;
    captured = '0;
    tap_walk(1);
    tap_walk(0);
    tap_walk(0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_walk(1);
    tap_walk(0);
  endtask

  function automatic string macro_name(int index);
    return $sformatf("slice %0d %s", index / 2, index % 2 ? "u_sram_div" : "u_sram_main");
  endfunction

  // One run from its start to done. The status register is synchronized to tck, so busy may
  // show only after a few scans.
  task automatic bist_run(input int run, input bit [7:0] expected_fail);
    bit [31:0] captured;
    bit [9:0] status;
    longint start;
    bit started = 0;

    clear_seen = '0;
    hold_seen = '0;
    watching = 1;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'h1, captured);
    start = cycle;
    tap_ir(IR_MBIST_STATUS);
    status = '0;
    while (!(started && !status[0] && status[1])) begin
      tap_dr(10, 32'h0, captured);
      status = captured[9:0];
      started |= status[0];
      if (cycle - start > RUN_LIMIT) begin
        problem(run, $sformatf("no done within %0d cycles of the start (MBIST_STATUS %03h, busy %0sseen)",
                               RUN_LIMIT, status, started ? "" : "never "));
        return;
      end
    end
    watching = 0;
    $display("BIST RETEST run %0d: MBIST_STATUS %03h after %0d cycles", run, status, cycle - start);

    for (int c = 0; c < 4; c++) begin
      if (!clear_seen[c])
        problem(run, $sformatf("slice %0d: the collar took no clear", c));
      if (!hold_seen[c])
        problem(run, $sformatf("slice %0d: the collar never held", c));
    end
    for (int m = 0; m < 8; m++)
      if (status[2 + m] != expected_fail[m])
        problem(run, $sformatf("%s reported %s, expected %s", macro_name(m), status[2 + m] ? "failed" : "passed",
                               expected_fail[m] ? "failed" : "passed"));
    if (status[9:2] == expected_fail)
      $display("BIST RETEST run %0d: %s", run,
               expected_fail == 0 ? "all eight macros passed" : $sformatf("%s failed, the others passed",
                                                                         macro_name(2 * FAULT_SLICE)));
  endtask

  initial begin
    #1;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #200;
    presetn = 1;
    trst_n = 1;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
    repeat (50) @(posedge clk);
    for (int i = 0; i < 5; i++)
      tap_walk(1);
    tap_walk(0);

    // run 1, one read data bit of port B stuck at 0
    force dut.u_slice2.u_sram_main.b_dout[FAULT_BIT] = 1'b0;
    bist_run(1, 8'(1) << (2 * FAULT_SLICE));
    release dut.u_slice2.u_sram_main.b_dout[FAULT_BIT];

    // run 2, clean
    bist_run(2, 8'h00);

    if (problems == 0)
      $display("BIST RETEST PASS");
    else
      $display("BIST RETEST FAIL: %0d problems", problems);
    $finish;
  end

endmodule
