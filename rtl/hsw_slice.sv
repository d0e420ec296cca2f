// One carrier's branch switch: two ingress units, the buffers, the read side, selection, egress,
// correlator, BIST collar and configuration.
module hsw_slice
  import hsw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  // Scan is stitched in layout, so the RTL leaves scan_in unread. scan_en opens the clock gates.
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]   scan_out,

  input  logic [2*WORD_W-1:0]       dm_data,
  input  logic [1:0]                dm_valid,
  input  logic [1:0]                dm_frame_start,
  input  logic [1:0]                dm_cw_start,
  input  logic [1:0]                dm_cw_end,
  input  logic [1:0]                dm_cw_pass,
  input  logic [2*MSE_W-1:0]        dm_cw_mse,

  output logic [WORD_W-1:0]         fr_data,
  output logic                      fr_valid,
  output logic                      fr_frame_start,
  output logic                      fr_cw_start,
  output logic                      fr_cw_pass,
  output logic                      fr_branch,

  input  logic                      cfg_sel,
  input  logic                      cfg_wr,
  input  logic [3:0]                cfg_addr,
  input  logic [15:0]               cfg_wdata,

  output logic                      st_selected,
  output logic                      st_locked,
  output logic                      st_aligned,
  output logic [1:0]                st_running,
  output logic [LAG_W-1:0]          st_lag,
  output logic [PEAK_W-1:0]         st_peak,
  output logic                      st_ready,
  output logic                      ev_err_main,
  output logic                      ev_err_div,
  output logic                      ev_err_out,
  output logic                      ev_switch,

  input  logic                      bist_hold,
  input  logic                      bist_en,
  input  logic                      bist_port,
  input  logic                      bist_we,
  input  logic                      bist_re,
  input  logic [ADDR_W-1:0]         bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic [1:0]                bist_fail
);

  assign scan_out = '0;

  // reset
  logic core_rst_n;

  hsw_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // configuration and status
  logic              hold;
  logic              run;
  logic              clear;
  logic              coarse_en;
  logic [ADDR_W-1:0] fill_target;
  logic [PEAK_W-1:0] peak_min;
  logic [MSE_W-1:0]  hysteresis;
  logic [9:0]        silence;

  // Hold and RUN = 0 both restart the datapath as after a reset; the configuration stays.
  assign clear = hold | ~run;

  // ingress
  logic [1:0]                   write;
  logic [1:0]                   frame_ripe;
  logic [1:0]                   frame_fresh;
  logic                         frame_read;
  logic [1:0]                   pop;
  logic [1:0]                   load_head;
  logic [1:0]                   overflow;
  logic [1:0]                   head_valid;
  logic [1:0][ADDR_W-1:0]       head_start;
  logic [1:0]                   head_frame;
  logic [1:0]                   head_gap;
  logic [1:0]                   head_status;
  logic [1:0]                   head_pass;
  logic [1:0][MSE_W-1:0]        head_mse;
  logic [1:0][ADDR_W-1:0]       head_last;
  logic [1:0]                   frame_valid;
  logic [1:0]                   frame_seen;
  logic [1:0][ADDR_W-1:0]       frame_addr;
  logic [1:0][ADDR_W-1:0]       frame_age;
  logic [1:0]                   running;
  logic [1:0]                   codeword_failed;
  logic [1:0]                   a_men;
  logic [1:0]                   a_wen;
  logic [1:0][ADDR_W-1:0]       a_addr;
  logic [1:0][WORD_W-1:0]       a_din;

  hsw_ingress u_ingress_main (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .hold           (hold),
    .silence        (silence),
    .fill_target    (fill_target),
    .frame_read     (frame_read),
    .dm_data        (dm_data[WORD_W-1:0]),
    .dm_valid       (dm_valid[0]),
    .dm_frame_start (dm_frame_start[0]),
    .dm_cw_start    (dm_cw_start[0]),
    .dm_cw_end      (dm_cw_end[0]),
    .dm_cw_pass     (dm_cw_pass[0]),
    .dm_cw_mse      (dm_cw_mse[MSE_W-1:0]),
    .a_men          (a_men[0]),
    .a_wen          (a_wen[0]),
    .a_addr         (a_addr[0]),
    .a_din          (a_din[0]),
    .write          (write[0]),
    .pop            (pop[0]),
    .load_head      (load_head[0]),
    .overflow       (overflow[0]),
    .head_valid     (head_valid[0]),
    .head_start     (head_start[0]),
    .head_frame     (head_frame[0]),
    .head_gap       (head_gap[0]),
    .head_status    (head_status[0]),
    .head_pass      (head_pass[0]),
    .head_mse       (head_mse[0]),
    .head_last      (head_last[0]),
    .frame_valid    (frame_valid[0]),
    .frame_seen     (frame_seen[0]),
    .frame_addr     (frame_addr[0]),
    .frame_age      (frame_age[0]),
    .frame_ripe     (frame_ripe[0]),
    .frame_fresh    (frame_fresh[0]),
    .running        (running[0]),
    .codeword_failed(codeword_failed[0])
  );

  hsw_ingress u_ingress_div (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .hold           (hold),
    .silence        (silence),
    .fill_target    (fill_target),
    .frame_read     (frame_read),
    .dm_data        (dm_data[2*WORD_W-1:WORD_W]),
    .dm_valid       (dm_valid[1]),
    .dm_frame_start (dm_frame_start[1]),
    .dm_cw_start    (dm_cw_start[1]),
    .dm_cw_end      (dm_cw_end[1]),
    .dm_cw_pass     (dm_cw_pass[1]),
    .dm_cw_mse      (dm_cw_mse[2*MSE_W-1:MSE_W]),
    .a_men          (a_men[1]),
    .a_wen          (a_wen[1]),
    .a_addr         (a_addr[1]),
    .a_din          (a_din[1]),
    .write          (write[1]),
    .pop            (pop[1]),
    .load_head      (load_head[1]),
    .overflow       (overflow[1]),
    .head_valid     (head_valid[1]),
    .head_start     (head_start[1]),
    .head_frame     (head_frame[1]),
    .head_gap       (head_gap[1]),
    .head_status    (head_status[1]),
    .head_pass      (head_pass[1]),
    .head_mse       (head_mse[1]),
    .head_last      (head_last[1]),
    .frame_valid    (frame_valid[1]),
    .frame_seen     (frame_seen[1]),
    .frame_addr     (frame_addr[1]),
    .frame_age      (frame_age[1]),
    .frame_ripe     (frame_ripe[1]),
    .frame_fresh    (frame_fresh[1]),
    .running        (running[1]),
    .codeword_failed(codeword_failed[1])
  );

  // read side and selection
  logic                   advance;
  logic [1:0]             at_start;
  logic [1:0][ADDR_W-1:0] read_ptr;
  logic [1:0]             b_men;
  logic [1:0][ADDR_W-1:0] b_addr;
  logic                   locked;
  logic                   aligned;
  logic signed [LAG_W-1:0] lag_error;
  logic                   corr_clear;
  logic                   meas_valid;
  logic signed [LAG_W-1:0] meas_lag;
  logic [PEAK_W-1:0]      meas_peak;
  logic                   span_kept;
  logic [4:0]             main_before;

  logic selected;
  logic selected_next;
  logic restart_wait;
  logic in_codeword;
  logic restart;
  logic restart_branch;
  logic codeword_read;
  logic send;
  logic codeword_start;
  logic send_pass;
  logic send_frame;
  logic switched;

  hsw_align u_align (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .hold          (hold),
    .fill_target   (fill_target),
    .coarse_en     (coarse_en),
    .peak_min      (peak_min),
    .write         (write),
    .head_valid    (head_valid),
    .head_start    (head_start),
    .head_frame    (head_frame),
    .head_gap      (head_gap),
    .frame_valid   (frame_valid),
    .frame_addr    (frame_addr),
    .frame_age     (frame_age),
    .running       (running),
    .selected      (selected),
    .selected_next (selected_next),
    .restart_wait (restart_wait),
    .in_codeword   (in_codeword),
    .restart       (restart),
    .restart_branch(restart_branch),
    .meas_valid    (meas_valid),
    .meas_lag      (meas_lag),
    .meas_peak     (meas_peak),
    .span_kept     (span_kept),
    .main_before   (main_before),
    .advance       (advance),
    .at_start      (at_start),
    .frame_read    (frame_read),
    .read_ptr      (read_ptr),
    .pop           (pop),
    .load_head     (load_head),
    .overflow      (overflow),
    .b_men         (b_men),
    .b_addr        (b_addr),
    .locked        (locked),
    .aligned       (aligned),
    .lag_error     (lag_error),
    .corr_clear    (corr_clear)
  );

  hsw_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .hysteresis    (hysteresis),
    .advance       (advance),
    .at_start      (at_start),
    .read_ptr      (read_ptr),
    .aligned       (aligned),
    .running       (running),
    .head_status   (head_status),
    .head_pass     (head_pass),
    .head_frame    (head_frame),
    .head_gap      (head_gap),
    .head_mse      (head_mse),
    .head_last     (head_last),
    .frame_seen    (frame_seen),
    .frame_ripe    (frame_ripe),
    .frame_fresh   (frame_fresh),
    .selected      (selected),
    .selected_next (selected_next),
    .restart_wait (restart_wait),
    .in_codeword   (in_codeword),
    .restart       (restart),
    .restart_branch(restart_branch),
    .codeword_read (codeword_read),
    .send          (send),
    .codeword_start(codeword_start),
    .send_pass     (send_pass),
    .send_frame    (send_frame),
    .switched      (switched)
  );

  // buffers and BIST collar
  logic              macro_bist_en;
  logic              macro_a_men;
  logic              macro_a_wen;
  logic              macro_a_ren;
  logic              macro_b_men;
  logic              macro_b_wen;
  logic              macro_b_ren;
  logic [ADDR_W-1:0] macro_addr;
  logic [WORD_W-1:0] macro_din;
  logic [WORD_W-1:0] main_a_dout;
  logic [WORD_W-1:0] main_b_dout;
  logic [WORD_W-1:0] div_a_dout;
  logic [WORD_W-1:0] div_b_dout;

  hsw_bist_collar u_bist_collar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .hold         (hold),
    .macro_bist_en(macro_bist_en),
    .macro_a_men  (macro_a_men),
    .macro_a_wen  (macro_a_wen),
    .macro_a_ren  (macro_a_ren),
    .macro_b_men  (macro_b_men),
    .macro_b_wen  (macro_b_wen),
    .macro_b_ren  (macro_b_ren),
    .macro_addr   (macro_addr),
    .macro_din    (macro_din),
    .main_a_dout  (main_a_dout),
    .main_b_dout  (main_b_dout),
    .div_a_dout   (div_a_dout),
    .div_b_dout   (div_b_dout),
    .bist_fail    (bist_fail)
  );

  hsw_sram_512x16 u_sram_main (
    .clk       (clk),
    .test_mode (test_mode),
    .a_men     (a_men[0]),
    .a_wen     (a_wen[0]),
    .a_addr    (a_addr[0]),
    .a_din     (a_din[0]),
    .a_dout    (main_a_dout),
    .b_men     (b_men[0]),
    .b_ren     (b_men[0]),
    .b_addr    (b_addr[0]),
    .b_dout    (main_b_dout),
    .bist_en   (macro_bist_en),
    .bist_a_men(macro_a_men),
    .bist_a_wen(macro_a_wen),
    .bist_a_ren(macro_a_ren),
    .bist_b_men(macro_b_men),
    .bist_b_wen(macro_b_wen),
    .bist_b_ren(macro_b_ren),
    .bist_addr (macro_addr),
    .bist_din  (macro_din)
  );

  hsw_sram_512x16 u_sram_div (
    .clk       (clk),
    .test_mode (test_mode),
    .a_men     (a_men[1]),
    .a_wen     (a_wen[1]),
    .a_addr    (a_addr[1]),
    .a_din     (a_din[1]),
    .a_dout    (div_a_dout),
    .b_men     (b_men[1]),
    .b_ren     (b_men[1]),
    .b_addr    (b_addr[1]),
    .b_dout    (div_b_dout),
    .bist_en   (macro_bist_en),
    .bist_a_men(macro_a_men),
    .bist_a_wen(macro_a_wen),
    .bist_a_ren(macro_a_ren),
    .bist_b_men(macro_b_men),
    .bist_b_wen(macro_b_wen),
    .bist_b_ren(macro_b_ren),
    .bist_addr (macro_addr),
    .bist_din  (macro_din)
  );

  // correlator
  logic              corr_valid;
  logic              corr_frame;
  logic [WORD_W-1:0] corr_main;
  logic [WORD_W-1:0] corr_div;
  logic [1:0]        corr_fresh;

  hsw_corr #(
    .LAGS(LAGS)
  ) u_corr (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (corr_clear),
    .word_valid (corr_valid),
    .main_word  (corr_main),
    .div_word   (corr_div),
    .word_fresh (corr_fresh),
    .frame_start(corr_frame),
    .meas_valid (meas_valid),
    .meas_lag   (meas_lag),
    .meas_peak  (meas_peak),
    .span_kept  (span_kept),
    .main_before(main_before)
  );

  // egress
  logic codeword_sent_failed;

  hsw_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .advance        (advance),
    .frame_read     (frame_read),
    .send           (send),
    .codeword_start (codeword_start),
    .branch         (selected_next),
    .send_pass      (send_pass),
    .send_frame     (send_frame),
    .read_enable    (b_men),
    .main_dout      (main_b_dout),
    .div_dout       (div_b_dout),
    .corr_valid     (corr_valid),
    .corr_frame     (corr_frame),
    .corr_main      (corr_main),
    .corr_div       (corr_div),
    .corr_fresh     (corr_fresh),
    .codeword_failed(codeword_sent_failed),
    .fr_data        (fr_data),
    .fr_valid       (fr_valid),
    .fr_frame_start (fr_frame_start),
    .fr_cw_start    (fr_cw_start),
    .fr_cw_pass     (fr_cw_pass),
    .fr_branch      (fr_branch)
  );

  // configuration and status registers
  hsw_slice_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_sel      (cfg_sel),
    .cfg_wr       (cfg_wr),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .hold         (hold),
    .frame_read   (frame_read),
    .codeword_read(codeword_read),
    .run          (run),
    .coarse_en    (coarse_en),
    .fill_target  (fill_target),
    .peak_min     (peak_min),
    .hysteresis   (hysteresis),
    .silence      (silence),
    .selected     (selected),
    .locked       (locked),
    .aligned      (aligned),
    .running      (running),
    .lag_error    (lag_error),
    .meas_peak    (meas_peak),
    .err_main     (codeword_failed[0]),
    .err_div      (codeword_failed[1]),
    .err_out      (codeword_sent_failed),
    .switched     (switched),
    .st_selected  (st_selected),
    .st_locked    (st_locked),
    .st_aligned   (st_aligned),
    .st_running   (st_running),
    .st_lag       (st_lag),
    .st_peak      (st_peak),
    .st_ready     (st_ready),
    .ev_err_main  (ev_err_main),
    .ev_err_div   (ev_err_div),
    .ev_err_out   (ev_err_out),
    .ev_switch    (ev_switch)
  );

  // A read never meets the write of the same address.
  a_no_collision_main : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(a_men[0] && b_men[0] && a_addr[0] == b_addr[0]));

  a_no_collision_div : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(a_men[1] && b_men[1] && a_addr[1] == b_addr[1]));

  a_functional_off_in_hold : assert property (@(posedge clk) disable iff (!core_rst_n)
    !hold || (a_men == '0 && b_men == '0));

endmodule
