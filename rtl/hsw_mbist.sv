// Memory BIST controller for the eight buffers, driven through the slices' BIST collars.
// A start from the TAP arrives as a four-phase handshake and is ignored while a run is under way.
// A run clears the collars' failure bits, holds the slices, raises bist_en and runs March C- over
// all macros at once, port A first and then port B, and releases the slices in the reverse order.
// The command bus comes from registers that follow the sequencer by one cycle.
// Sequencer and command bus hold while no run is under way, so both sit behind one clock gate that
// opens on the start itself and stays open while busy. The start synchronizer and its acknowledge
// stay on the free clock, or a start could never open the gate.
module hsw_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start_request,
  output logic       start_ack,
  output logic       busy,
  output logic       done,
  output logic       bist_hold,
  output logic       bist_en,
  output logic       bist_port,
  output logic       bist_we,
  output logic       bist_re,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    HOLD_WAIT,
    ENABLE_WAIT,
    MARCH,
    TAIL_ENABLE,
    TAIL_HOLD,
    DRAIN
  } phase_t;

  // The last compare of a run reaches the top's fail register several cycles after its read. We
  // drain for 16 cycles after the last hold cycle before done rises, so the fail bits settle more
  // than one tck period earlier and a TAP capture that sees done also sees the final fail bits.
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // start handshake
  // The request copy and the acknowledge leave reset high, so a start that was raised while the
  // core was in reset is dropped.
  logic start_seen;
  logic start;

  hsw_sync #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_request),
    .q    (start_seen)
  );

  assign start = start_seen & ~start_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b1;
    end else begin
      start_ack <= start_seen;
    end
  end

  // sequencer
  phase_t     phase;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic       operation;
  logic [8:0] address;
  logic       port;

  logic element_down;
  logic element_single;
  logic last_operation;
  logic last_address;
  logic next_element_down;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == 3'd5;
  assign last_operation = element_single || operation;
  assign last_address = element_down ? address == 9'd0 : address == 9'd511;
  assign next_element_down = element == 3'd2 || element == 3'd3;

  logic run_enable;
  logic run_clk;

  assign run_enable = start | busy | bist_en | ~rst_n;

  hsw_clock_gate u_gate_run (
    .clk        (clk),
    .enable     (run_enable),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      port <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        CLEAR: begin
          phase <= HOLD_WAIT;
          wait_count <= 4'd1;
        end

        HOLD_WAIT: begin
          if (wait_count == 4'd0) begin
            phase <= ENABLE_WAIT;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        ENABLE_WAIT: begin
          phase <= MARCH;
          element <= '0;
          operation <= 1'b0;
          address <= '0;
          port <= 1'b0;
        end

        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_element_down ? 9'd511 : 9'd0;
            end else if (!port) begin
              port <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              phase <= TAIL_ENABLE;
            end
          end
        end

        TAIL_ENABLE: begin
          phase <= TAIL_HOLD;
        end

        TAIL_HOLD: begin
          phase <= DRAIN;
          wait_count <= DRAIN_CYCLES;
        end

        default: begin
          if (wait_count == 4'd0) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
      endcase
    end
  end

  // operation decode
  // Elements 1 to 4 read then write; 1 and 3 read 0 and write 1, 2 and 4 the reverse.
  logic march_active;
  logic operation_write;
  logic operation_data;

  assign march_active = phase == MARCH;
  assign operation_write = element == 3'd0 || (!element_single && operation);
  assign operation_data = !element_single && (operation ? element[0] : !element[0]);

  // command bus
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
      bist_hold <= 1'b0;
      bist_port <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_clear <= phase == CLEAR;
      bist_hold <= phase == HOLD_WAIT || phase == ENABLE_WAIT || phase == MARCH || phase == TAIL_ENABLE || phase == TAIL_HOLD;
      bist_port <= port;
      bist_we <= march_active && operation_write;
      bist_re <= march_active && !operation_write;
      bist_addr <= address;
      bist_data <= march_active && operation_data;
    end
  end

  // bist_en has no reset. A core reset returns the sequencer to IDLE, and bist_en follows at the
  // next edge instead of with the reset, so the collars can lower BIST_EN one quiet cycle after
  // their enables. It holds the gate open until it has fallen, and the reset holds the gate open
  // too, so that bist_en is loaded while the reset lasts even from an unknown power-up value.
  always_ff @(posedge run_clk) begin
    bist_en <= phase == ENABLE_WAIT || phase == MARCH || phase == TAIL_ENABLE;
  end

  // command bus rules
  a_enable_inside_hold : assert property (@(posedge clk) disable iff (!rst_n)
    bist_en |-> bist_hold);

  a_operation_inside_enable : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_we || bist_re) |-> bist_en && $past(bist_en));

endmodule
