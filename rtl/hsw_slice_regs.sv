// Slice configuration, pending and active, with the status and event port registers.
// Both configuration copies hold between writes and applies, so each has a clock gate on its own
// load term. The port, status and event registers load every cycle and stay on the free clock.
module hsw_slice_regs
  import hsw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cfg_sel,
  input  logic                     cfg_wr,
  input  logic [3:0]               cfg_addr,
  input  logic [15:0]              cfg_wdata,

  input  logic                     hold,
  input  logic                     frame_read,
  input  logic                     codeword_read,

  output logic                     run,
  output logic                     coarse_en,
  output logic [ADDR_W-1:0]        fill_target,
  output logic [PEAK_W-1:0]        peak_min,
  output logic [MSE_W-1:0]         hysteresis,
  output logic [9:0]               silence,

  input  logic                     selected,
  input  logic                     locked,
  input  logic                     aligned,
  input  logic [1:0]               running,
  input  logic signed [LAG_W-1:0]  lag_error,
  input  logic [PEAK_W-1:0]        meas_peak,
  input  logic                     err_main,
  input  logic                     err_div,
  input  logic                     err_out,
  input  logic                     switched,

  output logic                     st_selected,
  output logic                     st_locked,
  output logic                     st_aligned,
  output logic [1:0]               st_running,
  output logic [LAG_W-1:0]         st_lag,
  output logic [PEAK_W-1:0]        st_peak,
  output logic                     st_ready,
  output logic                     ev_err_main,
  output logic                     ev_err_div,
  output logic                     ev_err_out,
  output logic                     ev_switch
);

  // configuration port registers
  logic        bus_sel;
  logic        bus_wr;
  logic [3:0]  bus_addr;
  logic [15:0] bus_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_sel <= 1'b0;
      bus_wr <= 1'b0;
      bus_addr <= '0;
      bus_data <= '0;
    end else begin
      bus_sel <= cfg_sel;
      bus_wr <= cfg_wr;
      bus_addr <= cfg_addr;
      bus_data <= cfg_wdata;
    end
  end

  // pending copy
  logic              pending_coarse;
  logic [ADDR_W-1:0] pending_fill;
  logic [PEAK_W-1:0] pending_peak;
  logic [MSE_W-1:0]  pending_hysteresis;
  logic [9:0]        pending_silence;

  logic pending_enable;
  logic pending_clk;

  assign pending_enable = bus_sel & bus_wr;

  hsw_clock_gate u_gate_pending (
    .clk        (clk),
    .enable     (pending_enable),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_coarse <= DEF_CTRL[0];
      pending_fill <= DEF_FILL_TARGET[ADDR_W-1:0];
      pending_peak <= DEF_PEAK_MIN[PEAK_W-1:0];
      pending_hysteresis <= DEF_HYSTERESIS[MSE_W-1:0];
      pending_silence <= DEF_SILENCE[9:0];
      run <= 1'b0;
    end else begin
      case (bus_addr)
        CFG_CTRL: pending_coarse <= bus_data[0];
        CFG_FILL_TARGET: pending_fill <= bus_data[ADDR_W-1:0];
        CFG_PEAK_MIN: pending_peak <= bus_data[PEAK_W-1:0];
        CFG_HYSTERESIS: pending_hysteresis <= bus_data[MSE_W-1:0];
        CFG_SILENCE: pending_silence <= bus_data[9:0];
        CFG_RUN: run <= bus_data[0];
        default: ;
      endcase
    end
  end

  // The active copy follows the pending one at once until the first codeword after a restart
  // is read, and afterwards only at frame starts of the selected branch.
  logic apply;
  logic active_clk;

  assign apply = frame_read | ~run | ~codeword_read;

  hsw_clock_gate u_gate_active (
    .clk        (clk),
    .enable     (apply),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_en <= DEF_CTRL[0];
      fill_target <= DEF_FILL_TARGET[ADDR_W-1:0];
      peak_min <= DEF_PEAK_MIN[PEAK_W-1:0];
      hysteresis <= DEF_HYSTERESIS[MSE_W-1:0];
      silence <= DEF_SILENCE[9:0];
    end else begin
      coarse_en <= pending_coarse;
      fill_target <= pending_fill;
      peak_min <= pending_peak;
      hysteresis <= pending_hysteresis;
      silence <= pending_silence;
    end
  end

  // status and event port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_selected <= 1'b0;
      st_locked <= 1'b0;
      st_aligned <= 1'b0;
      st_running <= '0;
      st_lag <= '0;
      st_peak <= '0;
      st_ready <= 1'b0;
      ev_err_main <= 1'b0;
      ev_err_div <= 1'b0;
      ev_err_out <= 1'b0;
      ev_switch <= 1'b0;
    end else begin
      st_selected <= selected;
      st_locked <= locked;
      st_aligned <= aligned;
      st_running <= running;
      st_lag <= lag_error;
      // The correlator's result register holds the last peak between measurements.
      st_peak <= meas_peak;
      st_ready <= run & ~hold;
      ev_err_main <= err_main;
      ev_err_div <= err_div;
      ev_err_out <= err_out;
      ev_switch <= switched;
    end
  end

endmodule
