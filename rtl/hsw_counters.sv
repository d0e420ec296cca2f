// Event counters and their snapshot.
// Each slice has four 32-bit counters that stop at all ones; a registered full flag keeps the
// 32-bit compare out of the increment path. A snapshot request from pclk arrives as a four-phase
// handshake, and in one cycle right after it is seen we copy the counters and the slice status
// and, if asked, clear the counters; an increment in that cycle lands after the copy.
// Counters and snapshot registers hold on nearly every cycle, so each counter and each slice's
// snapshot has a clock gate on its own load term.
module hsw_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0]       events,
  input  logic [3:0][21:0]  slice_status,
  input  logic              snapshot_request,
  input  logic              snapshot_clear,
  output logic              snapshot_ack,
  output logic [15:0][31:0] snapshot_counts,
  output logic [3:0][21:0]  snapshot_status
);

  // snapshot handshake
  // take and clear are registers of their own, one copy per slice, one cycle after the request
  // is seen, because together they fan out to over a thousand flops. pclk holds the clear flag
  // for the whole request, so we sample it only as the request arrives.
  logic       request_seen;
  logic       request_new;
  logic [3:0] take;
  logic [3:0] clear;

  hsw_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (snapshot_request),
    .q    (request_seen)
  );

  assign request_new = request_seen & ~snapshot_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
      take <= '0;
      clear <= '0;
    end else begin
      snapshot_ack <= request_seen;
      take <= {4{request_new}};
      clear <= {4{request_new & snapshot_clear}};
    end
  end

  // counters
  logic [15:0][31:0] count;
  logic [15:0]       count_full;

  for (genvar n = 0; n < 16; n++) begin : g_count
    logic [31:0] value;
    logic        full;
    logic        count_enable;
    logic        count_clk;

    assign count_enable = clear[n / 4] | (events[n] & ~full);

    hsw_clock_gate u_gate_count (
      .clk        (clk),
      .enable     (count_enable),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        full <= 1'b0;
      end else if (clear[n / 4]) begin
        value <= 32'(events[n]);
        full <= 1'b0;
      end else begin
        value <= value + 32'd1;
        full <= value == 32'hFFFF_FFFE;
      end
    end

    assign count[n] = value;
    assign count_full[n] = full;
  end

  // snapshot registers
  for (genvar c = 0; c < 4; c++) begin : g_snapshot
    logic [3:0][31:0] counts;
    logic [21:0]      status;
    logic             snapshot_clk;

    hsw_clock_gate u_gate_snapshot (
      .clk        (clk),
      .enable     (take[c]),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk)
    );

    // Only a taken snapshot writes these registers, so they have no reset. The APB side may still
    // be reading them when a core reset begins, before it has seen core_ready fall.
    always_ff @(posedge snapshot_clk) begin
      counts <= count[4 * c +: 4];
      status <= slice_status[c];
    end

    assign snapshot_counts[4 * c +: 4] = counts;
    assign snapshot_status[c] = status;
  end

  for (genvar n = 0; n < 16; n++) begin : g_count_full
    a_count_full : assert property (@(posedge clk) disable iff (!rst_n)
      count_full[n] == (&count[n]));
  end

endmodule
