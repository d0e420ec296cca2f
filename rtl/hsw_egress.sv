// Read data path from the macro pins to the framer, four register stages after the pointer.
module hsw_egress
  import hsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              advance,
  input  logic              frame_read,
  input  logic              send,
  input  logic              codeword_start,
  input  logic              branch,
  input  logic              send_pass,
  input  logic              send_frame,

  input  logic [1:0]        read_enable,
  input  logic [WORD_W-1:0] main_dout,
  input  logic [WORD_W-1:0] div_dout,

  output logic              corr_valid,
  output logic              corr_frame,
  output logic [WORD_W-1:0] corr_main,
  output logic [WORD_W-1:0] corr_div,
  output logic [1:0]        corr_fresh,

  output logic              codeword_failed,

  output logic [WORD_W-1:0] fr_data,
  output logic              fr_valid,
  output logic              fr_frame_start,
  output logic              fr_cw_start,
  output logic              fr_cw_pass,
  output logic              fr_branch
);

  typedef struct packed {
    logic advance;
    logic frame_read;
    logic send;
    logic start;
    logic branch;
    logic pass;
    logic frame;
  } slot_t;

  slot_t slot_in;
  slot_t slot_pointer;
  slot_t slot_access;
  slot_t slot_capture;

  assign slot_in = '{
    advance: advance,
    frame_read: frame_read,
    send: send,
    start: codeword_start,
    branch: branch,
    pass: send_pass,
    frame: send_frame
  };

  // pointer (0), SRAM access (1) and capture (2) stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pointer <= '0;
      slot_access <= '0;
      slot_capture <= '0;
    end else if (clear) begin
      slot_pointer <= '0;
      slot_access <= '0;
      slot_capture <= '0;
    end else begin
      slot_pointer <= slot_in;
      slot_access <= slot_pointer;
      slot_capture <= slot_access;
    end
  end

  // Capture registers at the macro pins: no logic may sit in front of them, because the read
  // data arrives about 1.4 ns before the edge at the slow corner.
  logic [WORD_W-1:0] capture_main;
  logic [WORD_W-1:0] capture_div;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_main <= '0;
      capture_div <= '0;
    end else begin
      capture_main <= main_dout;
      capture_div <= div_dout;
    end
  end

  // A buffer that has not been read since the last clear shows a never-written word at its
  // pins, unknown in a four-state simulation, so the correlator gets zeros from it instead.
  logic [1:0] read_access;
  logic [1:0] read_capture;
  logic [1:0] read_seen;
  logic [1:0] read_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= '0;
      read_capture <= '0;
      read_seen <= '0;
    end else if (clear) begin
      read_access <= '0;
      read_capture <= '0;
      read_seen <= '0;
    end else begin
      read_access <= read_enable;
      read_capture <= read_access;
      read_seen <= read_seen | read_capture;
    end
  end

  assign read_known = read_seen | read_capture;

  assign corr_valid = slot_capture.advance;
  assign corr_frame = slot_capture.frame_read;
  assign corr_main = capture_main & {WORD_W{read_known[0]}};
  assign corr_div = capture_div & {WORD_W{read_known[1]}};

  // A word is delivered when its branch read it in this slot. The lock rule counts only these.
  assign corr_fresh = read_capture;

  // selection (3)
  logic [WORD_W-1:0] pick_data;
  logic              pick_send;
  logic              pick_start;
  logic              pick_branch;
  logic              pick_pass;
  logic              pick_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_data <= '0;
      pick_send <= 1'b0;
      pick_start <= 1'b0;
      pick_branch <= 1'b0;
      pick_pass <= 1'b0;
      pick_frame <= 1'b0;
    end else begin
      pick_data <= slot_capture.branch ? capture_div : capture_main;
      pick_send <= slot_capture.send & ~clear;
      pick_start <= slot_capture.start;
      pick_branch <= slot_capture.branch;
      pick_pass <= slot_capture.pass;
      pick_frame <= slot_capture.frame;
    end
  end

  // output registers at the east edge (4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_data <= '0;
      fr_valid <= 1'b0;
      fr_frame_start <= 1'b0;
      fr_cw_start <= 1'b0;
      fr_cw_pass <= 1'b0;
      fr_branch <= 1'b0;
    end else begin
      fr_data <= pick_data;
      fr_valid <= pick_send & ~clear;
      fr_frame_start <= pick_send & pick_frame & ~clear;
      fr_cw_start <= pick_send & pick_start & ~clear;
      fr_cw_pass <= pick_send & pick_start & pick_pass & ~clear;
      fr_branch <= pick_send & pick_branch & ~clear;
    end
  end

  assign codeword_failed = pick_send & pick_start & ~pick_pass & ~clear;

endmodule
