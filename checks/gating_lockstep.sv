// Release 1.1's copy of every gated unit, run beside the 1.2 unit on the same inputs and compared
// on every edge of the unit's clock. The *_r11 modules are made from git at build time.

package gating_lockstep_pkg;

  // Mismatch lines are capped per instance, since a wrong enable repeats on every later load.
  localparam int PRINT_LIMIT = 40;

  class gating_tally;
    string place;
    string names[];
    longint compared[];
    longint mismatched[];
    longint cycles;
    longint skipped;
    int printed;

    function new(string path, string group_names[]);
      int start = 0;
      int stop = path.len();
      for (int i = 0; i + 4 <= path.len(); i++)
        if (path.substr(i, i + 3) == "dut.")
          start = i + 4;
      for (int i = path.len() - 1; i > start; i--)
        if (path[i] == ".") begin
          stop = i;
          break;
        end
      place = path.substr(start, stop - 1);
      names = group_names;
      compared = new[names.size()];
      mismatched = new[names.size()];
    endfunction

    function void mismatch(int group, longint cycle, string new_value, string old_value);
      mismatched[group]++;
      if (printed < PRINT_LIMIT)
        $display("GATING MISMATCH %s %s cycle %0d: 1.2=%s 1.1=%s", place, names[group], cycle,
                 new_value, old_value);
      else if (printed == PRINT_LIMIT)
        $display("GATING NOTE %s: further mismatches are counted, not printed", place);
      printed++;
    endfunction

    function void summary();
      int used = 0;
      longint total_mismatches = 0;
      foreach (names[g]) begin
        $display("GATING GROUP %s %s: %0d compare cycles, %0d mismatches", place, names[g], compared[g],
                 mismatched[g]);
        if (compared[g] > 0)
          used++;
        total_mismatches += mismatched[g];
      end
      if (skipped > 0)
        $display("GATING SKIPPED %s: %0d cycles before the first reset or from a shift edge to the next reset", place, skipped);
      $display("GATING LOCKSTEP %s %0d groups compared, %0d compare cycles, %0d mismatches", place, used,
               cycles, total_mismatches);
    endfunction
  endclass

endpackage

`define GATING_COMPARE(GROUP, WHEN, NEW_VALUE, OLD_VALUE) \
  if (WHEN) begin \
    tally.compared[GROUP]++; \
    if ((NEW_VALUE) !== (OLD_VALUE)) \
      tally.mismatch(GROUP, hsw_tb.cycle, $sformatf("%h", NEW_VALUE), $sformatf("%h", OLD_VALUE)); \
  end

// The compare starts at the first core reset, because a two-state simulator starts every flop at 0
// and a gated flop takes no reset edge at time 0. In shift, scan_en opens every gate and the RTL,
// which has no chains, loads the functional value into every gated register, so the copies part
// there for good reason. The compare stops at the first shift edge and starts again at the next
// core reset.
`define GATING_CYCLE(COMPARES) \
  bit suspended = 1; \
  always @(posedge clk) begin \
    if (!rst_n && !scan_en) \
      suspended = 0; \
    if (suspended) begin \
      tally.skipped++; \
    end else begin \
      tally.cycles++; \
      COMPARES \
    end \
    if (scan_en) \
      suspended = 1; \
  end \
  always @(negedge rst_n) \
    if (!scan_en) \
      suspended = 0; \
  final tally.summary();

// correlator
module gating_corr_lockstep
  import gating_lockstep_pkg::*;
#(
  parameter int LAGS = hsw_pkg::LAGS
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic                              scan_en,
  input logic                              clear,
  input logic                              word_valid,
  input logic [15:0]                       main_word,
  input logic [15:0]                       div_word,
  input logic                              frame_start,
  input logic                              meas_valid,
  input logic signed [hsw_pkg::LAG_W-1:0]  meas_lag,
  input logic [hsw_pkg::PEAK_W-1:0]        meas_peak,
  input logic [LAGS-1:0][hsw_pkg::PEAK_W-1:0] total,
  input logic [LAGS/2-1:0][15:0]           div_line,
  input logic [(LAGS+7)/8-1:0][15:0]       div_copy,
  input logic [(LAGS+3)/4-1:0][hsw_pkg::PEAK_W-1:0] stage1_count,
  input logic [(LAGS+3)/4-1:0][1:0]        stage1_low,
  input logic [(LAGS+15)/16-1:0][hsw_pkg::PEAK_W-1:0] stage2_count,
  input logic [(LAGS+15)/16-1:0][3:0]      stage2_low
);

  localparam int HALF = LAGS / 2;
  localparam int GROUPS = (LAGS + 7) / 8;

  typedef enum int {OUTPUTS, TOTAL, DIV_LINE, DIV_COPY, STAGE1, STAGE2} group_e;

  logic                              r11_meas_valid;
  logic signed [hsw_pkg::LAG_W-1:0]  r11_meas_lag;
  logic [hsw_pkg::PEAK_W-1:0]        r11_meas_peak;

  hsw_corr_r11 #(
    .LAGS(LAGS)
  ) u_r11 (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .word_valid (word_valid),
    .main_word  (main_word),
    .div_word   (div_word),
    .frame_start(frame_start),
    .meas_valid (r11_meas_valid),
    .meas_lag   (r11_meas_lag),
    .meas_peak  (r11_meas_peak)
  );

  gating_tally tally = new($sformatf("%m"), '{"outputs", "total", "div_line", "div_copy", "stage1", "stage2"});

  // copies that the sums read: only the groups that add in this cycle
  logic [GROUPS-1:0][15:0] copy_read;
  logic [GROUPS-1:0][15:0] r11_copy_read;

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      copy_read[g] = u_r11.group_add[g] ? div_copy[g] : '0;
      r11_copy_read[g] = u_r11.group_add[g] ? u_r11.div_copy[g] : '0;
    end

  `GATING_CYCLE(
    `GATING_COMPARE(OUTPUTS, 1'b1, {meas_valid, meas_lag, meas_peak},
                    {r11_meas_valid, r11_meas_lag, r11_meas_peak})
    `GATING_COMPARE(TOTAL, 1'b1, total, u_r11.total)
    `GATING_COMPARE(DIV_LINE, u_r11.shift && u_r11.in_window, div_line[HALF-1], u_r11.div_line[HALF-1])
    `GATING_COMPARE(DIV_COPY, |u_r11.group_add, copy_read, r11_copy_read)
    `GATING_COMPARE(STAGE1, u_r11.search_valid[1], {stage1_count, stage1_low},
                    {u_r11.g_level[2].g_merge.g_stage.count_q, u_r11.g_level[2].g_merge.g_stage.low_q})
    `GATING_COMPARE(STAGE2, u_r11.search_valid[2], {stage2_count, stage2_low},
                    {u_r11.g_level[4].g_merge.g_stage.count_q, u_r11.g_level[4].g_merge.g_stage.low_q})
  )

endmodule

// ingress of either branch
module gating_ingress_lockstep
  import gating_lockstep_pkg::*;
  import hsw_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 scan_en,
  input logic                                 clear,
  input logic                                 hold,
  input logic [9:0]                           silence,
  input logic [WORD_W-1:0]                    dm_data,
  input logic                                 dm_valid,
  input logic                                 dm_frame_start,
  input logic                                 dm_cw_start,
  input logic                                 dm_cw_end,
  input logic                                 dm_cw_pass,
  input logic [MSE_W-1:0]                     dm_cw_mse,
  input logic                                 a_men,
  input logic                                 a_wen,
  input logic [ADDR_W-1:0]                    a_addr,
  input logic [WORD_W-1:0]                    a_din,
  input logic                                 write,
  input logic                                 pop,
  input logic                                 load_head,
  input logic                                 overflow,
  input logic                                 head_valid,
  input logic [ADDR_W-1:0]                    head_start,
  input logic                                 head_frame,
  input logic                                 head_status,
  input logic                                 head_pass,
  input logic [MSE_W-1:0]                     head_mse,
  input logic [ADDR_W-1:0]                    head_last,
  input logic                                 frame_valid,
  input logic                                 frame_seen,
  input logic [ADDR_W-1:0]                    frame_addr,
  input logic [ADDR_W-1:0]                    frame_age,
  input logic                                 running,
  input logic                                 codeword_failed,
  input logic [DESC_DEPTH-1:0][ADDR_W-1:0]    entry_start,
  input logic [DESC_DEPTH-1:0]                entry_frame,
  input logic [DESC_DEPTH-1:0]                entry_status,
  input logic [DESC_DEPTH-1:0]                entry_pass,
  input logic [DESC_DEPTH-1:0][MSE_W-1:0]     entry_mse,
  input logic [DESC_DEPTH-1:0][ADDR_W-1:0]    entry_last
);

  typedef enum int {OUTPUTS, ENTRIES} group_e;

  logic              r11_a_men;
  logic              r11_a_wen;
  logic [ADDR_W-1:0] r11_a_addr;
  logic [WORD_W-1:0] r11_a_din;
  logic              r11_write;
  logic              r11_head_valid;
  logic [ADDR_W-1:0] r11_head_start;
  logic              r11_head_frame;
  logic              r11_head_status;
  logic              r11_head_pass;
  logic [MSE_W-1:0]  r11_head_mse;
  logic [ADDR_W-1:0] r11_head_last;
  logic              r11_frame_valid;
  logic              r11_frame_seen;
  logic [ADDR_W-1:0] r11_frame_addr;
  logic [ADDR_W-1:0] r11_frame_age;
  logic              r11_running;
  logic              r11_codeword_failed;

  hsw_ingress_r11 u_r11 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .hold           (hold),
    .silence        (silence),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .dm_frame_start (dm_frame_start),
    .dm_cw_start    (dm_cw_start),
    .dm_cw_end      (dm_cw_end),
    .dm_cw_pass     (dm_cw_pass),
    .dm_cw_mse      (dm_cw_mse),
    .a_men          (r11_a_men),
    .a_wen          (r11_a_wen),
    .a_addr         (r11_a_addr),
    .a_din          (r11_a_din),
    .write          (r11_write),
    .pop            (pop),
    .load_head      (load_head),
    .overflow       (overflow),
    .head_valid     (r11_head_valid),
    .head_start     (r11_head_start),
    .head_frame     (r11_head_frame),
    .head_status    (r11_head_status),
    .head_pass      (r11_head_pass),
    .head_mse       (r11_head_mse),
    .head_last      (r11_head_last),
    .frame_valid    (r11_frame_valid),
    .frame_seen     (r11_frame_seen),
    .frame_addr     (r11_frame_addr),
    .frame_age      (r11_frame_age),
    .running        (r11_running),
    .codeword_failed(r11_codeword_failed)
  );

  gating_tally tally = new($sformatf("%m"), '{"outputs", "entries"});

  `GATING_CYCLE(
    `GATING_COMPARE(OUTPUTS, 1'b1,
                    {a_men, a_wen, a_addr, a_din, write, head_valid, head_start, head_frame, head_status,
                     head_pass, head_mse, head_last, frame_valid, frame_seen, frame_addr, frame_age,
                     running, codeword_failed},
                    {r11_a_men, r11_a_wen, r11_a_addr, r11_a_din, r11_write, r11_head_valid,
                     r11_head_start, r11_head_frame, r11_head_status, r11_head_pass, r11_head_mse,
                     r11_head_last, r11_frame_valid, r11_frame_seen, r11_frame_addr, r11_frame_age,
                     r11_running, r11_codeword_failed})
    `GATING_COMPARE(ENTRIES, 1'b1,
                    {entry_start, entry_frame, entry_status, entry_pass, entry_mse, entry_last},
                    {u_r11.entry_start, u_r11.entry_frame, u_r11.entry_status, u_r11.entry_pass,
                     u_r11.entry_mse, u_r11.entry_last})
  )

endmodule

// slice register file
module gating_regs_lockstep
  import gating_lockstep_pkg::*;
  import hsw_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     scan_en,
  input logic                     cfg_sel,
  input logic                     cfg_wr,
  input logic [3:0]               cfg_addr,
  input logic [15:0]              cfg_wdata,
  input logic                     hold,
  input logic                     frame_read,
  input logic                     codeword_read,
  input logic                     run,
  input logic                     coarse_en,
  input logic [ADDR_W-1:0]        fill_target,
  input logic [PEAK_W-1:0]        peak_min,
  input logic [MSE_W-1:0]         hysteresis,
  input logic [9:0]               silence,
  input logic                     selected,
  input logic                     locked,
  input logic                     aligned,
  input logic [1:0]               running,
  input logic signed [LAG_W-1:0]  lag_error,
  input logic [PEAK_W-1:0]        meas_peak,
  input logic                     err_main,
  input logic                     err_div,
  input logic                     err_out,
  input logic                     switched,
  input logic                     st_selected,
  input logic                     st_locked,
  input logic                     st_aligned,
  input logic [1:0]               st_running,
  input logic [LAG_W-1:0]         st_lag,
  input logic [PEAK_W-1:0]        st_peak,
  input logic                     st_ready,
  input logic                     ev_err_main,
  input logic                     ev_err_div,
  input logic                     ev_err_out,
  input logic                     ev_switch,
  input logic                     pending_coarse,
  input logic [ADDR_W-1:0]        pending_fill,
  input logic [PEAK_W-1:0]        pending_peak,
  input logic [MSE_W-1:0]         pending_hysteresis,
  input logic [9:0]               pending_silence
);

  typedef enum int {OUTPUTS, PENDING, ACTIVE} group_e;

  logic              r11_run;
  logic              r11_coarse_en;
  logic [ADDR_W-1:0] r11_fill_target;
  logic [PEAK_W-1:0] r11_peak_min;
  logic [MSE_W-1:0]  r11_hysteresis;
  logic [9:0]        r11_silence;
  logic              r11_st_selected;
  logic              r11_st_locked;
  logic              r11_st_aligned;
  logic [1:0]        r11_st_running;
  logic [LAG_W-1:0]  r11_st_lag;
  logic [PEAK_W-1:0] r11_st_peak;
  logic              r11_st_ready;
  logic              r11_ev_err_main;
  logic              r11_ev_err_div;
  logic              r11_ev_err_out;
  logic              r11_ev_switch;

  hsw_slice_regs_r11 u_r11 (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_sel      (cfg_sel),
    .cfg_wr       (cfg_wr),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .hold         (hold),
    .frame_read   (frame_read),
    .codeword_read(codeword_read),
    .run          (r11_run),
    .coarse_en    (r11_coarse_en),
    .fill_target  (r11_fill_target),
    .peak_min     (r11_peak_min),
    .hysteresis   (r11_hysteresis),
    .silence      (r11_silence),
    .selected     (selected),
    .locked       (locked),
    .aligned      (aligned),
    .running      (running),
    .lag_error    (lag_error),
    .meas_peak    (meas_peak),
    .err_main     (err_main),
    .err_div      (err_div),
    .err_out      (err_out),
    .switched     (switched),
    .st_selected  (r11_st_selected),
    .st_locked    (r11_st_locked),
    .st_aligned   (r11_st_aligned),
    .st_running   (r11_st_running),
    .st_lag       (r11_st_lag),
    .st_peak      (r11_st_peak),
    .st_ready     (r11_st_ready),
    .ev_err_main  (r11_ev_err_main),
    .ev_err_div   (r11_ev_err_div),
    .ev_err_out   (r11_ev_err_out),
    .ev_switch    (r11_ev_switch)
  );

  gating_tally tally = new($sformatf("%m"), '{"outputs", "pending", "active"});

  `GATING_CYCLE(
    `GATING_COMPARE(OUTPUTS, 1'b1,
                    {run, coarse_en, fill_target, peak_min, hysteresis, silence, st_selected, st_locked,
                     st_aligned, st_running, st_lag, st_peak, st_ready, ev_err_main, ev_err_div,
                     ev_err_out, ev_switch},
                    {r11_run, r11_coarse_en, r11_fill_target, r11_peak_min, r11_hysteresis, r11_silence,
                     r11_st_selected, r11_st_locked, r11_st_aligned, r11_st_running, r11_st_lag,
                     r11_st_peak, r11_st_ready, r11_ev_err_main, r11_ev_err_div, r11_ev_err_out,
                     r11_ev_switch})
    `GATING_COMPARE(PENDING, 1'b1,
                    {pending_coarse, pending_fill, pending_peak, pending_hysteresis, pending_silence, run},
                    {u_r11.pending_coarse, u_r11.pending_fill, u_r11.pending_peak,
                     u_r11.pending_hysteresis, u_r11.pending_silence, u_r11.run})
    `GATING_COMPARE(ACTIVE, 1'b1, {coarse_en, fill_target, peak_min, hysteresis, silence},
                    {u_r11.coarse_en, u_r11.fill_target, u_r11.peak_min, u_r11.hysteresis,
                     u_r11.silence})
  )

endmodule

// BIST collar
module gating_collar_lockstep
  import gating_lockstep_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        bist_hold,
  input logic        bist_en,
  input logic        bist_port,
  input logic        bist_we,
  input logic        bist_re,
  input logic [8:0]  bist_addr,
  input logic        bist_data,
  input logic        bist_clear,
  input logic        hold,
  input logic        macro_bist_en,
  input logic        macro_a_men,
  input logic        macro_a_wen,
  input logic        macro_a_ren,
  input logic        macro_b_men,
  input logic        macro_b_wen,
  input logic        macro_b_ren,
  input logic [8:0]  macro_addr,
  input logic [15:0] macro_din,
  input logic [15:0] main_a_dout,
  input logic [15:0] main_b_dout,
  input logic [15:0] div_a_dout,
  input logic [15:0] div_b_dout,
  input logic [1:0]  bist_fail,
  input logic        en_q,
  input logic        a_men_q,
  input logic        b_men_q,
  input logic        data_q,
  input logic        clear_q,
  input logic [1:0]  read_a_pipe,
  input logic [1:0]  read_b_pipe,
  input logic [1:0]  expect_pipe,
  input logic [15:0] main_a_capture,
  input logic [15:0] main_b_capture,
  input logic [15:0] div_a_capture,
  input logic [15:0] div_b_capture
);

  typedef enum int {OUTPUTS, COMMAND, PIPES, FAIL, CAPTURE_A, CAPTURE_B} group_e;

  logic        r11_hold;
  logic        r11_macro_bist_en;
  logic        r11_macro_a_men;
  logic        r11_macro_a_wen;
  logic        r11_macro_a_ren;
  logic        r11_macro_b_men;
  logic        r11_macro_b_wen;
  logic        r11_macro_b_ren;
  logic [8:0]  r11_macro_addr;
  logic [15:0] r11_macro_din;
  logic [1:0]  r11_bist_fail;

  hsw_bist_collar_r11 u_r11 (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .hold         (r11_hold),
    .macro_bist_en(r11_macro_bist_en),
    .macro_a_men  (r11_macro_a_men),
    .macro_a_wen  (r11_macro_a_wen),
    .macro_a_ren  (r11_macro_a_ren),
    .macro_b_men  (r11_macro_b_men),
    .macro_b_wen  (r11_macro_b_wen),
    .macro_b_ren  (r11_macro_b_ren),
    .macro_addr   (r11_macro_addr),
    .macro_din    (r11_macro_din),
    .main_a_dout  (main_a_dout),
    .main_b_dout  (main_b_dout),
    .div_a_dout   (div_a_dout),
    .div_b_dout   (div_b_dout),
    .bist_fail    (r11_bist_fail)
  );

  gating_tally tally = new($sformatf("%m"),
                           '{"outputs", "command", "pipes", "bist_fail", "capture_a", "capture_b"});

  // BIST_EN (en_q) has no reset from release 1.5 and falls at the second edge in reset, where
  // 1.1's copy clears at once, so it is compared only outside the core reset.
  `GATING_CYCLE(
    `GATING_COMPARE(OUTPUTS, 1'b1,
                    {hold, macro_bist_en & rst_n, macro_a_men, macro_a_wen, macro_a_ren, macro_b_men,
                     macro_b_wen, macro_b_ren, macro_addr, macro_din, bist_fail},
                    {r11_hold, r11_macro_bist_en & rst_n, r11_macro_a_men, r11_macro_a_wen, r11_macro_a_ren,
                     r11_macro_b_men, r11_macro_b_wen, r11_macro_b_ren, r11_macro_addr, r11_macro_din,
                     r11_bist_fail})
    `GATING_COMPARE(COMMAND, 1'b1,
                    {hold, en_q & rst_n, a_men_q, b_men_q, macro_a_wen, macro_a_ren, macro_b_wen, macro_b_ren,
                     macro_addr, data_q, clear_q},
                    {u_r11.hold, u_r11.en_q & rst_n, u_r11.a_men_q, u_r11.b_men_q, u_r11.macro_a_wen,
                     u_r11.macro_a_ren, u_r11.macro_b_wen, u_r11.macro_b_ren, u_r11.macro_addr,
                     u_r11.data_q, u_r11.clear_q})
    `GATING_COMPARE(PIPES, 1'b1, {read_a_pipe, read_b_pipe, expect_pipe},
                    {u_r11.read_a_pipe, u_r11.read_b_pipe, u_r11.expect_pipe})
    `GATING_COMPARE(FAIL, 1'b1, bist_fail, u_r11.bist_fail)
    `GATING_COMPARE(CAPTURE_A, u_r11.read_a_pipe[1], {main_a_capture, div_a_capture},
                    {u_r11.main_a_capture, u_r11.div_a_capture})
    `GATING_COMPARE(CAPTURE_B, u_r11.read_b_pipe[1], {main_b_capture, div_b_capture},
                    {u_r11.main_b_capture, u_r11.div_b_capture})
  )

endmodule

// event counters
module gating_counters_lockstep
  import gating_lockstep_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic [15:0]       events,
  input logic [3:0][21:0]  slice_status,
  input logic              snapshot_request,
  input logic              snapshot_clear,
  input logic              snapshot_ack,
  input logic [15:0][31:0] snapshot_counts,
  input logic [3:0][21:0]  snapshot_status,
  input logic [15:0][31:0] count,
  input logic [15:0]       count_full,
  input logic [3:0]        take
);

  typedef enum int {OUTPUTS, COUNTERS, SNAPSHOT} group_e;

  logic              r11_snapshot_ack;
  logic [15:0][31:0] r11_snapshot_counts;
  logic [3:0][21:0]  r11_snapshot_status;

  hsw_counters_r11 u_r11 (
    .clk             (clk),
    .rst_n           (rst_n),
    .events          (events),
    .slice_status    (slice_status),
    .snapshot_request(snapshot_request),
    .snapshot_clear  (snapshot_clear),
    .snapshot_ack    (r11_snapshot_ack),
    .snapshot_counts (r11_snapshot_counts),
    .snapshot_status (r11_snapshot_status)
  );

  gating_tally tally = new($sformatf("%m"), '{"outputs", "counters", "snapshot"});

  // From release 1.5 only a taken snapshot writes the snapshot registers, and a core reset leaves
  // them as they were, where 1.1's copy clears them. They are compared from the first copy after
  // each core reset on.
  bit copied = 0;

  always @(posedge clk)
    if (rst_n && take != '0)
      copied <= 1;

  always @(negedge rst_n)
    copied <= 0;

  `GATING_CYCLE(
    `GATING_COMPARE(OUTPUTS, 1'b1, snapshot_ack, r11_snapshot_ack)
    `GATING_COMPARE(OUTPUTS, copied, {snapshot_counts, snapshot_status},
                    {r11_snapshot_counts, r11_snapshot_status})
    `GATING_COMPARE(COUNTERS, 1'b1, {count, count_full}, {u_r11.count, u_r11.count_full})
    `GATING_COMPARE(SNAPSHOT, copied, {snapshot_counts, snapshot_status},
                    {u_r11.snapshot_counts, u_r11.snapshot_status})
  )

endmodule

// BIST controller
module gating_mbist_lockstep
  import gating_lockstep_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       start_request,
  input logic       start_ack,
  input logic       busy,
  input logic       done,
  input logic       bist_hold,
  input logic       bist_en,
  input logic       bist_port,
  input logic       bist_we,
  input logic       bist_re,
  input logic [8:0] bist_addr,
  input logic       bist_data,
  input logic       bist_clear,
  input logic [2:0] phase,
  input logic [3:0] wait_count,
  input logic [2:0] element,
  input logic       operation,
  input logic [8:0] address,
  input logic       port
);

  typedef enum int {OUTPUTS, SEQUENCER, COMMAND_BUS} group_e;

  logic       r11_start_ack;
  logic       r11_busy;
  logic       r11_done;
  logic       r11_bist_hold;
  logic       r11_bist_en;
  logic       r11_bist_port;
  logic       r11_bist_we;
  logic       r11_bist_re;
  logic [8:0] r11_bist_addr;
  logic       r11_bist_data;
  logic       r11_bist_clear;

  hsw_mbist_r11 u_r11 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_request(start_request),
    .start_ack    (r11_start_ack),
    .busy         (r11_busy),
    .done         (r11_done),
    .bist_hold    (r11_bist_hold),
    .bist_en      (r11_bist_en),
    .bist_port    (r11_bist_port),
    .bist_we      (r11_bist_we),
    .bist_re      (r11_bist_re),
    .bist_addr    (r11_bist_addr),
    .bist_data    (r11_bist_data),
    .bist_clear   (r11_bist_clear)
  );

  gating_tally tally = new($sformatf("%m"), '{"outputs", "sequencer", "command_bus"});

  `GATING_CYCLE(
    `GATING_COMPARE(OUTPUTS, 1'b1,
                    {start_ack, busy, done, bist_hold, bist_en & rst_n, bist_port, bist_we, bist_re, bist_addr,
                     bist_data, bist_clear},
                    {r11_start_ack, r11_busy, r11_done, r11_bist_hold, r11_bist_en & rst_n, r11_bist_port,
                     r11_bist_we, r11_bist_re, r11_bist_addr, r11_bist_data, r11_bist_clear})
    `GATING_COMPARE(SEQUENCER, 1'b1, {phase, wait_count, element, operation, address, port, busy, done},
                    {3'(u_r11.phase), u_r11.wait_count, u_r11.element, u_r11.operation, u_r11.address,
                     u_r11.port, u_r11.busy, u_r11.done})
    `GATING_COMPARE(COMMAND_BUS, 1'b1,
                    {bist_clear, bist_hold, bist_en & rst_n, bist_port, bist_we, bist_re, bist_addr, bist_data},
                    {u_r11.bist_clear, u_r11.bist_hold, u_r11.bist_en & rst_n, u_r11.bist_port, u_r11.bist_we,
                     u_r11.bist_re, u_r11.bist_addr, u_r11.bist_data})
  )

endmodule

bind hsw_corr gating_corr_lockstep #(
  .LAGS(LAGS)
) u_gating_lockstep (
  .*,
  .stage1_count(g_level[2].g_merge.g_stage.count_q),
  .stage1_low  (g_level[2].g_merge.g_stage.low_q),
  .stage2_count(g_level[4].g_merge.g_stage.count_q),
  .stage2_low  (g_level[4].g_merge.g_stage.low_q)
);

bind hsw_ingress gating_ingress_lockstep u_gating_lockstep (.*);

bind hsw_slice_regs gating_regs_lockstep u_gating_lockstep (.*);

bind hsw_bist_collar gating_collar_lockstep u_gating_lockstep (.*);

bind hsw_counters gating_counters_lockstep u_gating_lockstep (.*);

bind hsw_mbist gating_mbist_lockstep u_gating_lockstep (.*);
