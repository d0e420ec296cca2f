// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST control and status registers.
// The state machine, the shift registers and tdo run on the rising edge of tck. tdo is loaded
// with the bit that the next Shift-DR or Shift-IR state presents, so the tester still samples
// each bit at the following rising edge. The instruction and the BIST start are updated on the
// falling edge, as the standard asks, and a BIST start leaves as a four-phase request to clk.
module hsw_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_start_request,
  input  logic       bist_start_ack,
  input  logic [9:0] bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // state machine
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // crossings from clk
  logic       start_ack_seen;
  logic [9:0] status_seen;

  hsw_sync u_start_ack_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_start_ack),
    .q    (start_ack_seen)
  );

  // Each status bit stands alone. The BIST controller raises done only after the fail bits have
  // settled for more than one tck period, so a capture that sees done also sees the final fail bits.
  hsw_sync #(
    .WIDTH(10)
  ) u_status_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_status),
    .q    (status_seen)
  );

  // instruction register
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [3:0] ir_next;

  always_comb begin
    ir_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_next = IR_CAPTURE;
    end
    if (state == SHIFT_IR) begin
      ir_next = {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else begin
      ir_shift <= ir_next;
    end
  end

  // Falling-edge registers leave reset at a rising edge. trst_n is released against the rising
  // edge with the whole 25 ns budget, so taken directly it would reach these registers at the
  // falling edge itself. The TAP stays in Test-Logic-Reset at least until the first rising edge
  // after trst_n, and Update-IR and Update-DR are further away, so the later release changes
  // nothing that the registers would load.
  logic update_rst_n;

  hsw_reset_sync u_update_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (1'b0),
    .rst_n_out (update_rst_n)
  );

  // The instruction changes on the falling edge in Test-Logic-Reset and Update-IR, so it takes
  // effect even if tck stops low there. Its inputs come from rising-edge flops half a period
  // earlier, never from tms or tdi, whose budget takes that half period.
  always_ff @(negedge tck or negedge update_rst_n) begin
    if (!update_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers
  // One 32-bit shift register serves every instruction; tdi enters at the selected length.
  logic [31:0] dr_shift;
  logic [31:0] dr_next;

  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_next = hsw_pkg::JTAG_IDCODE;
        IR_MBIST_STATUS: dr_next = 32'(status_seen);
        default: dr_next = '0;
      endcase
    end
    if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_next = {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_next = {22'b0, tdi, dr_shift[9:1]};
        default: dr_next = {31'b0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_next;
    end
  end

  // tdo, launched on the rising edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tdo <= dr_next[0];
    end else if (state_next == SHIFT_IR) begin
      tdo <= ir_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST start request
  // A start is sent only while the handshake is idle; clk ignores it if a run is under way. The
  // request rises on the falling edge in Update-DR, so a run starts even if tck then stops low.
  logic start_update;

  assign start_update = state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0];

  always_ff @(negedge tck or negedge update_rst_n) begin
    if (!update_rst_n) begin
      bist_start_request <= 1'b0;
    end else if (start_update && !bist_start_request && !start_ack_seen) begin
      bist_start_request <= 1'b1;
    end else if (start_ack_seen) begin
      bist_start_request <= 1'b0;
    end
  end

endmodule
