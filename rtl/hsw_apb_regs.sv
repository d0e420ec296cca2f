// APB4 register file: the master copy of every slice's configuration, status and snapshot read-out.
// The request is registered in the setup phase and decoded in the first access cycle, which ends
// with registered prdata, pslverr and pready, so every access has exactly one wait state. The
// snapshot registers live in clk and are read here directly; they are stable because an access
// to them is refused until the snapshot handshake has returned. They have no reset, so they read 0
// until a snapshot has returned after presetn.
module hsw_apb_regs (
  input  logic                pclk,
  input  logic                presetn,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  // No writable field lies above bit 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         pwdata,
  input  logic [3:0]          pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic [19:0][15:0]   config_values,
  output logic                config_write,
  output logic [4:0]          config_index,
  input  logic                core_ready,
  input  logic                cfg_busy,
  output logic                snapshot_request,
  output logic                snapshot_clear,
  input  logic                snapshot_ack,
  input  logic [15:0][31:0]   snapshot_counts,
  input  logic [3:0][21:0]    snapshot_status,
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic [7:0]          bist_fail
);

  // request registers
  // Only byte lanes 0 and 1 carry writable fields.
  logic [11:0] request_addr;
  logic        request_write;
  logic [15:0] request_data;
  logic [1:0]  request_strb;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_addr <= '0;
      request_write <= 1'b0;
      request_data <= '0;
      request_strb <= '0;
    end else if (psel && !penable) begin
      request_addr <= paddr;
      request_write <= pwrite;
      request_data <= pwdata[15:0];
      request_strb <= pstrb[1:0];
    end
  end

  // crossings from clk
  logic       snapshot_ack_seen;
  logic [9:0] bist_status_seen;

  hsw_sync u_snapshot_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (snapshot_ack),
    .q    (snapshot_ack_seen)
  );

  // Each status bit stands alone. The BIST controller raises done only after the fail bits have
  // settled, so a read that sees done also sees the final fail bits.
  hsw_sync #(
    .WIDTH(10)
  ) u_bist_status_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    ({bist_fail, bist_done, bist_busy}),
    .q    (bist_status_seen)
  );

  logic snapshot_pending;

  assign snapshot_pending = snapshot_request | snapshot_ack_seen;

  // address decode
  logic       hit_id;
  logic       hit_status;
  logic       hit_snapshot;
  logic       slice_region;
  logic [1:0] slice;
  logic [5:0] offset;
  logic       hit_config;
  logic [2:0] field;
  logic       hit_slice_status;
  logic       hit_count;
  logic [1:0] count_kind;

  assign hit_id = request_addr == 12'h000;
  assign hit_status = request_addr == 12'h004;
  assign hit_snapshot = request_addr == 12'h008;
  assign slice_region = request_addr[11:8] == 4'h1 && request_addr[1:0] == 2'b00;
  assign slice = request_addr[7:6];
  assign offset = request_addr[5:0];
  assign field = offset[4:2];
  assign hit_config = slice_region && offset <= 6'h10;
  assign hit_slice_status = slice_region && offset == 6'h20;
  assign hit_count = slice_region && offset >= 6'h24 && offset <= 6'h30;
  assign count_kind = 2'(offset[3:2] - 2'd1);

  logic mapped;
  logic read_only;
  logic core_side;
  logic request_error;

  assign mapped = hit_id | hit_status | hit_snapshot | hit_config | hit_slice_status | hit_count;
  assign read_only = hit_id | hit_status | hit_slice_status | hit_count;
  assign core_side = hit_snapshot | hit_slice_status | hit_count;
  assign request_error = !mapped || (request_write && read_only) || (core_side && (!core_ready || snapshot_pending));

  logic access_first;
  logic write_accept;

  assign access_first = psel & penable & ~pready;
  assign write_accept = access_first & request_write & ~request_error;

  // configuration master copy
  logic [3:0]       coarse_enable;
  logic [3:0][8:0]  fill_target;
  logic [3:0][9:0]  peak_min;
  logic [3:0][15:0] hysteresis;
  logic [3:0][9:0]  silence;

  for (genvar c = 0; c < 4; c++) begin : g_config_values
    assign config_values[5 * c + 0] = 16'(coarse_enable[c]);
    assign config_values[5 * c + 1] = 16'(fill_target[c]);
    assign config_values[5 * c + 2] = 16'(peak_min[c]);
    assign config_values[5 * c + 3] = hysteresis[c];
    assign config_values[5 * c + 4] = 16'(silence[c]);
  end

  logic [15:0] config_current;
  logic [15:0] config_merged;

  assign config_index = 5'(5 * slice + 5'(field));

  always_comb begin
    case (field)
      3'd0: config_current = 16'(coarse_enable[slice]);
      3'd1: config_current = 16'(fill_target[slice]);
      3'd2: config_current = 16'(peak_min[slice]);
      3'd3: config_current = hysteresis[slice];
      default: config_current = 16'(silence[slice]);
    endcase
  end

  assign config_merged[7:0] = request_strb[0] ? request_data[7:0] : config_current[7:0];
  assign config_merged[15:8] = request_strb[1] ? request_data[15:8] : config_current[15:8];
  assign config_write = write_accept & hit_config;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      for (int c = 0; c < 4; c++) begin
        coarse_enable[c] <= hsw_pkg::DEF_CTRL[0];
        fill_target[c] <= hsw_pkg::DEF_FILL_TARGET[8:0];
        peak_min[c] <= hsw_pkg::DEF_PEAK_MIN[9:0];
        hysteresis[c] <= hsw_pkg::DEF_HYSTERESIS;
        silence[c] <= hsw_pkg::DEF_SILENCE[9:0];
      end
    end else if (config_write) begin
      case (field)
        3'd0: coarse_enable[slice] <= config_merged[0];
        3'd1: fill_target[slice] <= config_merged[8:0];
        3'd2: peak_min[slice] <= config_merged[9:0];
        3'd3: hysteresis[slice] <= config_merged;
        default: silence[slice] <= config_merged[9:0];
      endcase
    end
  end

  // snapshot request
  // The clear flag is held with the request, since clk samples it when the request arrives. It has
  // no reset: presetn drops the request, but a clk side that has already seen it still takes it
  // with this flag. clk reads the flag only with a request, which rises with the flag's load.
  logic snapshot_start;

  assign snapshot_start = write_accept & hit_snapshot & request_strb[0] & request_data[0];

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (snapshot_start) begin
      snapshot_clear <= request_data[1];
    end
  end

  // snapshot taken since presetn
  logic snapshot_taken;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_taken <= 1'b0;
    end else if (snapshot_request && snapshot_ack_seen) begin
      snapshot_taken <= 1'b1;
    end
  end

  // read mux
  logic [31:0] status_word;
  logic [21:0] slice_status_word;
  logic [31:0] read_value;

  assign status_word = {8'b0, bist_status_seen[9:2], 5'b0, |bist_status_seen[9:2], bist_status_seen[1:0], 5'b0, snapshot_pending, cfg_busy, core_ready};
  assign slice_status_word = snapshot_status[slice];

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = hsw_pkg::APB_ID;
    end
    if (hit_status) begin
      read_value = status_word;
    end
    if (hit_snapshot) begin
      read_value = 32'(snapshot_pending);
    end
    if (hit_config) begin
      read_value = 32'(config_current);
    end
    if (hit_slice_status && snapshot_taken) begin
      read_value = {6'b0, slice_status_word[21:12], 1'b0, slice_status_word[11:5], 3'b0, slice_status_word[4:0]};
    end
    if (hit_count && snapshot_taken) begin
      read_value = snapshot_counts[{slice, count_kind}];
    end
  end

  // response
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= access_first;
      pslverr <= access_first & request_error;
      prdata <= (access_first && !request_error) ? read_value : 32'b0;
    end
  end

  // snapshot handshake
  a_snapshot_clear_held : assert property (@(posedge pclk) disable iff (!presetn)
    snapshot_request && $past(snapshot_request) |-> $stable(snapshot_clear));

  a_snapshot_request_idle : assert property (@(posedge pclk) disable iff (!presetn)
    $rose(snapshot_request) |-> !$past(snapshot_ack_seen));

endmodule
