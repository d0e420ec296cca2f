// Configuration transfer from the APB master copy to the slices.
// Each of the 20 registers has a pending flag, set by a write and by a replay. In pclk the engine
// takes the lowest flagged register, clears its flag, holds its slice, address and value and raises
// a four-phase request; in clk the request's arrival issues one write on the broadcast bus. After
// a replay, once no flag is left, RUN goes to all four slices.
module hsw_cfg_sync (
  input  logic              pclk,
  input  logic              presetn,
  input  logic [19:0][15:0] config_values,
  input  logic              config_write,
  input  logic [4:0]        config_index,
  output logic              core_ready,
  output logic              cfg_busy,
  input  logic              clk,
  input  logic              rst_n,
  output logic [3:0]        cfg_sel,
  output logic              cfg_wr,
  output logic [3:0]        cfg_addr,
  output logic [15:0]       cfg_wdata
);

  // handshake and transfer registers
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_alive;
  logic        core_alive_seen;
  logic        core_configured;
  logic [19:0] pending;
  logic        run_pending;
  logic [1:0]  transfer_slice;
  logic [3:0]  transfer_addr;
  logic [15:0] transfer_data;
  logic        transfer_broadcast;

  // The acknowledge copy starts high, so that after presetn the engine waits until it has seen
  // the clk side idle before it raises a request.
  hsw_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  hsw_sync u_core_alive_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_alive),
    .q    (core_alive_seen)
  );

  hsw_sync u_core_ready_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_configured),
    .q    (core_ready)
  );

  // pclk side
  localparam logic [4:0][3:0] FIELD_ADDR = {
    hsw_pkg::CFG_SILENCE,
    hsw_pkg::CFG_HYSTERESIS,
    hsw_pkg::CFG_PEAK_MIN,
    hsw_pkg::CFG_FILL_TARGET,
    hsw_pkg::CFG_CTRL
  };

  // lowest flagged register
  logic        flag_found;
  logic [1:0]  flag_slice;
  logic [3:0]  flag_addr;
  logic [15:0] flag_data;
  logic [19:0] flag_mask;

  always_comb begin
    flag_found = 1'b0;
    flag_slice = '0;
    flag_addr = '0;
    flag_data = '0;
    flag_mask = '0;
    for (int c = 3; c >= 0; c--) begin
      for (int f = 4; f >= 0; f--) begin
        if (pending[5 * c + f]) begin
          flag_found = 1'b1;
          flag_slice = 2'(c);
          flag_addr = FIELD_ADDR[f];
          flag_data = config_values[5 * c + f];
          flag_mask = 20'd1 << (5 * c + f);
        end
      end
    end
  end

  logic        engine_idle;
  logic        start;
  logic [19:0] start_mask;
  logic [19:0] write_mask;

  assign engine_idle = !request && !acknowledge_seen;
  assign start = engine_idle && core_alive_seen && (flag_found || run_pending);
  assign start_mask = (start && flag_found) ? flag_mask : 20'd0;
  assign write_mask = config_write ? (20'd1 << config_index) : 20'd0;

  // A presetn brings every flag up, which replays the defaults. While the core is in reset the
  // flags stay up, so the whole copy and RUN go out when it returns.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending <= '1;
      run_pending <= 1'b1;
    end else if (!core_alive_seen) begin
      pending <= '1;
      run_pending <= 1'b1;
    end else begin
      pending <= (pending & ~start_mask) | write_mask;
      if (start && !flag_found) begin
        run_pending <= 1'b0;
      end
    end
  end

  // The transfer registers have no reset. presetn drops the request, but a clk side that has
  // already seen it still takes it, so they must keep the transfer's values until the next start.
  // Only a take reads them, and a request rises only with the start that loads them.
  always_ff @(posedge pclk) begin
    if (start) begin
      if (flag_found) begin
        transfer_slice <= flag_slice;
        transfer_addr <= flag_addr;
        transfer_data <= flag_data;
        transfer_broadcast <= 1'b0;
      end else begin
        transfer_slice <= '0;
        transfer_addr <= hsw_pkg::CFG_RUN;
        transfer_data <= 16'd1;
        transfer_broadcast <= 1'b1;
      end
    end
  end

  // A core reset abandons the transfer: the request drops and the clk side forgets it.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen || !core_alive_seen) begin
      request <= 1'b0;
    end
  end

  assign cfg_busy = (|pending) | run_pending | request | acknowledge_seen;

  // clk side
  // The request copy and the acknowledge leave reset high, so a request that was already up when
  // the core reset ended is never taken: its transfer was abandoned and the replay sends it again.
  logic       request_seen;
  logic       take;
  logic [3:0] alive_delay;

  hsw_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  assign take = request_seen & ~acknowledge;

  // core_alive stays low for four cycles after the reset ends, so that pclk sees even a short
  // core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
      alive_delay <= '0;
      core_configured <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      alive_delay <= {alive_delay[2:0], 1'b1};
      if (take && transfer_broadcast) begin
        core_configured <= 1'b1;
      end
    end
  end

  assign core_alive = alive_delay[3];

  // broadcast bus
  // The transfer registers have been stable since the request rose, two clk edges before take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_sel <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_wr <= take;
      for (int c = 0; c < 4; c++) begin
        cfg_sel[c] <= take && (transfer_broadcast || transfer_slice == 2'(c));
      end
      if (take) begin
        cfg_addr <= transfer_addr;
        cfg_wdata <= transfer_data;
      end
    end
  end

  // handshake
  a_transfer_held : assert property (@(posedge pclk) disable iff (!presetn)
    request && $past(request) |-> $stable({transfer_slice, transfer_addr, transfer_data, transfer_broadcast}));

  a_request_idle : assert property (@(posedge pclk) disable iff (!presetn)
    $rose(request) |-> !$past(acknowledge_seen));

endmodule
