// Memory BIST collar of one slice.
// The broadcast command is registered once and drives the BIST pins of both buffers from flops.
// Read data is captured at the macro pins in the cycle after the access and compared with the data
// background bit in the cycle after that; a mismatch sets the sticky failure bit of that buffer.
// Outside a BIST run the collar holds, so its registers sit behind clock gates. The command gate
// opens on the incoming hold and clear commands themselves, and stays open while any register of
// the group still has a command or a read in flight; the capture registers open only in the cycle
// that a read's data arrive.
module hsw_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        hold,
  output logic        macro_bist_en,
  output logic        macro_a_men,
  output logic        macro_a_wen,
  output logic        macro_a_ren,
  output logic        macro_b_men,
  output logic        macro_b_wen,
  output logic        macro_b_ren,
  output logic [8:0]  macro_addr,
  output logic [15:0] macro_din,
  input  logic [15:0] main_a_dout,
  input  logic [15:0] main_b_dout,
  input  logic [15:0] div_a_dout,
  input  logic [15:0] div_b_dout,
  output logic [1:0]  bist_fail
);

  // command stage
  logic en_q;
  logic a_men_q;
  logic b_men_q;
  logic data_q;
  logic clear_q;
  logic access;
  logic en_changing;

  // The macro allows no access at the last edge with the old BIST_EN and the first edge with the
  // new one. We hold the enables off in both cycles whatever the command says, so a command that
  // breaks the rule cannot reach the macro. While the incoming bist_en differs from the registered
  // one, the output gate blocks this cycle and the enable flops load 0 for the next.
  assign access = bist_we | bist_re;
  assign en_changing = bist_en ^ en_q;

  // read tracking, declared here for the command gate
  logic [1:0] read_a_pipe;
  logic [1:0] read_b_pipe;
  logic [1:0] expect_pipe;

  // command gate
  logic command_enable;
  logic command_clk;

  assign command_enable = bist_hold | hold | bist_clear | clear_q | en_q | ~rst_n
                          | (|read_a_pipe) | (|read_b_pipe) | (|expect_pipe);

  hsw_clock_gate u_gate_command (
    .clk        (clk),
    .enable     (command_enable),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      a_men_q <= 1'b0;
      b_men_q <= 1'b0;
      macro_a_wen <= 1'b0;
      macro_a_ren <= 1'b0;
      macro_b_wen <= 1'b0;
      macro_b_ren <= 1'b0;
      macro_addr <= '0;
      data_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      hold <= bist_hold;
      a_men_q <= ~bist_port & access & ~en_changing;
      b_men_q <= bist_port & access & ~en_changing;
      macro_a_wen <= ~bist_port & bist_we;
      macro_a_ren <= ~bist_port & bist_re;
      macro_b_wen <= bist_port & bist_we;
      macro_b_ren <= bist_port & bist_re;
      macro_addr <= bist_addr;
      data_q <= bist_data;
      clear_q <= bist_clear;
    end
  end

  // BIST_EN has no reset. A core reset turns the enables off at once, and BIST_EN then falls at a
  // clock edge, one cycle after the controller's bist_en, so the macro sees quiet edges on both
  // sides of the change. While en_q is 1 it holds the command gate open, so the reset cannot shut
  // the gate before BIST_EN has fallen. The reset holds the gate open as well, so that en_q is
  // loaded while the reset lasts even from an unknown power-up value.
  always_ff @(posedge command_clk) begin
    en_q <= bist_en;
  end

  assign macro_bist_en = en_q;
  assign macro_a_men = a_men_q & ~en_changing;
  assign macro_b_men = b_men_q & ~en_changing;
  assign macro_din = {16{data_q}};

  // read tracking: data out next cycle, captured, then compared
  logic read_a;
  logic read_b;

  assign read_a = en_q & macro_a_men & macro_a_ren;
  assign read_b = en_q & macro_b_men & macro_b_ren;

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_pipe <= '0;
      read_b_pipe <= '0;
      expect_pipe <= '0;
    end else begin
      read_a_pipe <= {read_a_pipe[0], read_a};
      read_b_pipe <= {read_b_pipe[0], read_b};
      expect_pipe <= {expect_pipe[0], data_q};
    end
  end

  // capture registers at the macro pins
  logic [15:0] main_a_capture;
  logic [15:0] main_b_capture;
  logic [15:0] div_a_capture;
  logic [15:0] div_b_capture;
  logic        capture_a_clk;
  logic        capture_b_clk;

  // A capture is compared only in the cycle after a read's data arrive, so it loads only then.
  hsw_clock_gate u_gate_capture_a (
    .clk        (clk),
    .enable     (read_a_pipe[0]),
    .test_enable(scan_en),
    .gated_clk  (capture_a_clk)
  );

  hsw_clock_gate u_gate_capture_b (
    .clk        (clk),
    .enable     (read_b_pipe[0]),
    .test_enable(scan_en),
    .gated_clk  (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_a_capture <= '0;
      div_a_capture <= '0;
    end else begin
      main_a_capture <= main_a_dout;
      div_a_capture <= div_a_dout;
    end
  end

  always_ff @(posedge capture_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_b_capture <= '0;
      div_b_capture <= '0;
    end else begin
      main_b_capture <= main_b_dout;
      div_b_capture <= div_b_dout;
    end
  end

  // compare and sticky failures
  logic [15:0] expected;
  logic main_mismatch;
  logic div_mismatch;

  assign expected = {16{expect_pipe[1]}};
  assign main_mismatch = (read_a_pipe[1] & (main_a_capture != expected))
                         | (read_b_pipe[1] & (main_b_capture != expected));
  assign div_mismatch = (read_a_pipe[1] & (div_a_capture != expected))
                        | (read_b_pipe[1] & (div_b_capture != expected));

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear_q) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | {div_mismatch, main_mismatch};
    end
  end

endmodule
