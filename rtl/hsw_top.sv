// Starogard-HSW top: four slices and the shared APB, configuration, counter, BIST, TAP and clock logic.
// The top's own clk logic runs on clk_occ[0] and registers every south-edge slice output before
// use; the configuration and BIST buses come straight from registers in their units. Demodulator
// and framer bits go between the ports and the slices without a stage, since the slices register
// them at their edges.
module hsw_top (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [127:0]                    dm_data,
  input  logic [7:0]                      dm_valid,
  input  logic [7:0]                      dm_frame_start,
  input  logic [7:0]                      dm_cw_start,
  input  logic [7:0]                      dm_cw_end,
  input  logic [7:0]                      dm_cw_pass,
  input  logic [127:0]                    dm_cw_mse,
  output logic [63:0]                     fr_data,
  output logic [3:0]                      fr_valid,
  output logic [3:0]                      fr_frame_start,
  output logic [3:0]                      fr_cw_start,
  output logic [3:0]                      fr_cw_pass,
  output logic [3:0]                      fr_branch,
  input  logic                            pclk,
  // The assertions' disable iff samples presetn and test_mode on their clocks.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            presetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [11:0]                     paddr,
  input  logic                            psel,
  input  logic                            penable,
  input  logic                            pwrite,
  input  logic [31:0]                     pwdata,
  input  logic [3:0]                      pstrb,
  output logic [31:0]                     prdata,
  output logic                            pready,
  output logic                            pslverr,
  input  logic                            tck,
  input  logic                            trst_n,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            test_mode,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                            scan_en,
  input  logic [4:0]                      test_clk,
  // The top's own chains are stitched in layout, so the RTL leaves scan_in[8:0] unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [hsw_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [hsw_pkg::SCAN_CHAINS-1:0] scan_out
);

  // clocks
  logic [4:0] clk_occ;
  logic       pclk_occ;

  hsw_occ u_occ (
    .clk      (clk),
    .pclk     (pclk),
    .test_clk (test_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_occ  (clk_occ),
    .pclk_occ (pclk_occ)
  );

  // resets
  // presetn reaches the APB flops directly, like PRESETn on any APB slave: the bus releases it
  // on a pclk edge, and an access in the first cycle after it must complete with one wait state,
  // which a synchronizer would delay by two cycles.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  hsw_reset_sync u_reset_sync (
    .clk      (clk_occ[0]),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // the top's chains are stitched in layout
  assign scan_out[hsw_pkg::TOP_CHAINS-1:0] = '0;

  // slice status and events
  logic [3:0]       st_selected;
  logic [3:0]       st_locked;
  logic [3:0]       st_aligned;
  logic [3:0][1:0]  st_running;
  logic [3:0][6:0]  st_lag;
  logic [3:0][9:0]  st_peak;
  logic [3:0]       ev_err_main;
  logic [3:0]       ev_err_div;
  logic [3:0]       ev_err_out;
  logic [3:0]       ev_switch;
  logic [3:0][1:0]  bist_fail;

  logic [3:0][21:0] slice_status;
  logic [15:0]      slice_events;
  logic [7:0]       slice_fail;

  always_ff @(posedge clk_occ[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_status <= '0;
      slice_events <= '0;
      slice_fail <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        slice_status[c] <= {st_peak[c], st_lag[c], st_running[c], st_aligned[c], st_locked[c], st_selected[c]};
        slice_events[4 * c +: 4] <= {ev_switch[c], ev_err_out[c], ev_err_div[c], ev_err_main[c]};
        slice_fail[2 * c +: 2] <= bist_fail[c];
      end
    end
  end

  // configuration
  logic [19:0][15:0] config_values;
  logic              config_write;
  logic [4:0]        config_index;
  logic              core_ready;
  logic              cfg_busy;
  logic [3:0]        cfg_sel;
  logic              cfg_wr;
  logic [3:0]        cfg_addr;
  logic [15:0]       cfg_wdata;

  hsw_cfg_sync u_cfg_sync (
    .pclk         (pclk_occ),
    .presetn      (presetn),
    .config_values(config_values),
    .config_write (config_write),
    .config_index (config_index),
    .core_ready   (core_ready),
    .cfg_busy     (cfg_busy),
    .clk          (clk_occ[0]),
    .rst_n        (core_rst_n),
    .cfg_sel      (cfg_sel),
    .cfg_wr       (cfg_wr),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata)
  );

  // counters
  logic              snapshot_request;
  logic              snapshot_clear;
  logic              snapshot_ack;
  logic [15:0][31:0] snapshot_counts;
  logic [3:0][21:0]  snapshot_status;

  hsw_counters u_counters (
    .clk             (clk_occ[0]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .events          (slice_events),
    .slice_status    (slice_status),
    .snapshot_request(snapshot_request),
    .snapshot_clear  (snapshot_clear),
    .snapshot_ack    (snapshot_ack),
    .snapshot_counts (snapshot_counts),
    .snapshot_status (snapshot_status)
  );

  // memory BIST
  logic       bist_start_request;
  logic       bist_start_ack;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_hold;
  logic       bist_en;
  logic       bist_port;
  logic       bist_we;
  logic       bist_re;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;

  hsw_mbist u_mbist (
    .clk          (clk_occ[0]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start_request(bist_start_request),
    .start_ack    (bist_start_ack),
    .busy         (bist_busy),
    .done         (bist_done),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear)
  );

  // TAP
  hsw_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_request(bist_start_request),
    .bist_start_ack    (bist_start_ack),
    .bist_status       ({slice_fail, bist_done, bist_busy})
  );

  // APB register file
  hsw_apb_regs u_apb_regs (
    .pclk            (pclk_occ),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .config_values   (config_values),
    .config_write    (config_write),
    .config_index    (config_index),
    .core_ready      (core_ready),
    .cfg_busy        (cfg_busy),
    .snapshot_request(snapshot_request),
    .snapshot_clear  (snapshot_clear),
    .snapshot_ack    (snapshot_ack),
    .snapshot_counts (snapshot_counts),
    .snapshot_status (snapshot_status),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (slice_fail)
  );

  // slices
  // st_ready stays open: core_ready follows the RUN write, which every slice takes within its
  // input stage.
  /* verilator lint_off PINCONNECTEMPTY */
  hsw_slice u_slice0 (
    .clk           (clk_occ[1]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:9]),
    .scan_out      (scan_out[21:9]),
    .dm_data       (dm_data[31:0]),
    .dm_valid      (dm_valid[1:0]),
    .dm_frame_start(dm_frame_start[1:0]),
    .dm_cw_start   (dm_cw_start[1:0]),
    .dm_cw_end     (dm_cw_end[1:0]),
    .dm_cw_pass    (dm_cw_pass[1:0]),
    .dm_cw_mse     (dm_cw_mse[31:0]),
    .fr_data       (fr_data[15:0]),
    .fr_valid      (fr_valid[0]),
    .fr_frame_start(fr_frame_start[0]),
    .fr_cw_start   (fr_cw_start[0]),
    .fr_cw_pass    (fr_cw_pass[0]),
    .fr_branch     (fr_branch[0]),
    .cfg_sel       (cfg_sel[0]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .st_selected   (st_selected[0]),
    .st_locked     (st_locked[0]),
    .st_aligned    (st_aligned[0]),
    .st_running    (st_running[0]),
    .st_lag        (st_lag[0]),
    .st_peak       (st_peak[0]),
    .st_ready      (),
    .ev_err_main   (ev_err_main[0]),
    .ev_err_div    (ev_err_div[0]),
    .ev_err_out    (ev_err_out[0]),
    .ev_switch     (ev_switch[0]),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0])
  );

  hsw_slice u_slice1 (
    .clk           (clk_occ[2]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[34:22]),
    .scan_out      (scan_out[34:22]),
    .dm_data       (dm_data[63:32]),
    .dm_valid      (dm_valid[3:2]),
    .dm_frame_start(dm_frame_start[3:2]),
    .dm_cw_start   (dm_cw_start[3:2]),
    .dm_cw_end     (dm_cw_end[3:2]),
    .dm_cw_pass    (dm_cw_pass[3:2]),
    .dm_cw_mse     (dm_cw_mse[63:32]),
    .fr_data       (fr_data[31:16]),
    .fr_valid      (fr_valid[1]),
    .fr_frame_start(fr_frame_start[1]),
    .fr_cw_start   (fr_cw_start[1]),
    .fr_cw_pass    (fr_cw_pass[1]),
    .fr_branch     (fr_branch[1]),
    .cfg_sel       (cfg_sel[1]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .st_selected   (st_selected[1]),
    .st_locked     (st_locked[1]),
    .st_aligned    (st_aligned[1]),
    .st_running    (st_running[1]),
    .st_lag        (st_lag[1]),
    .st_peak       (st_peak[1]),
    .st_ready      (),
    .ev_err_main   (ev_err_main[1]),
    .ev_err_div    (ev_err_div[1]),
    .ev_err_out    (ev_err_out[1]),
    .ev_switch     (ev_switch[1]),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1])
  );

  hsw_slice u_slice2 (
    .clk           (clk_occ[3]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:35]),
    .scan_out      (scan_out[47:35]),
    .dm_data       (dm_data[95:64]),
    .dm_valid      (dm_valid[5:4]),
    .dm_frame_start(dm_frame_start[5:4]),
    .dm_cw_start   (dm_cw_start[5:4]),
    .dm_cw_end     (dm_cw_end[5:4]),
    .dm_cw_pass    (dm_cw_pass[5:4]),
    .dm_cw_mse     (dm_cw_mse[95:64]),
    .fr_data       (fr_data[47:32]),
    .fr_valid      (fr_valid[2]),
    .fr_frame_start(fr_frame_start[2]),
    .fr_cw_start   (fr_cw_start[2]),
    .fr_cw_pass    (fr_cw_pass[2]),
    .fr_branch     (fr_branch[2]),
    .cfg_sel       (cfg_sel[2]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .st_selected   (st_selected[2]),
    .st_locked     (st_locked[2]),
    .st_aligned    (st_aligned[2]),
    .st_running    (st_running[2]),
    .st_lag        (st_lag[2]),
    .st_peak       (st_peak[2]),
    .st_ready      (),
    .ev_err_main   (ev_err_main[2]),
    .ev_err_div    (ev_err_div[2]),
    .ev_err_out    (ev_err_out[2]),
    .ev_switch     (ev_switch[2]),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2])
  );

  hsw_slice u_slice3 (
    .clk           (clk_occ[4]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[60:48]),
    .scan_out      (scan_out[60:48]),
    .dm_data       (dm_data[127:96]),
    .dm_valid      (dm_valid[7:6]),
    .dm_frame_start(dm_frame_start[7:6]),
    .dm_cw_start   (dm_cw_start[7:6]),
    .dm_cw_end     (dm_cw_end[7:6]),
    .dm_cw_pass    (dm_cw_pass[7:6]),
    .dm_cw_mse     (dm_cw_mse[127:96]),
    .fr_data       (fr_data[63:48]),
    .fr_valid      (fr_valid[3]),
    .fr_frame_start(fr_frame_start[3]),
    .fr_cw_start   (fr_cw_start[3]),
    .fr_cw_pass    (fr_cw_pass[3]),
    .fr_branch     (fr_branch[3]),
    .cfg_sel       (cfg_sel[3]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .st_selected   (st_selected[3]),
    .st_locked     (st_locked[3]),
    .st_aligned    (st_aligned[3]),
    .st_running    (st_running[3]),
    .st_lag        (st_lag[3]),
    .st_peak       (st_peak[3]),
    .st_ready      (),
    .ev_err_main   (ev_err_main[3]),
    .ev_err_div    (ev_err_div[3]),
    .ev_err_out    (ev_err_out[3]),
    .ev_switch     (ev_switch[3]),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
