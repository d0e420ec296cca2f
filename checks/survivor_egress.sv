`timescale 1ns/1ps
// hsw_top after a core reset with every diversity branch lost and coming back, through the ports.
module survivor_egress;

  import hsw_pkg::*;

  localparam int CW_WORDS = 128;
  localparam int FRAME_CODEWORDS = 4;
  localparam int FRAME_WORDS = CW_WORDS * FRAME_CODEWORDS;
  localparam bit [15:0] ALIGN_WORD = 16'hF7EF;
  localparam int READY_LIMIT = 20000;
  localparam int READ_LIMIT = 4000;

  // ports
  logic                   clk = 0;
  logic                   rst_n = 1;
  logic                   pclk = 0;
  logic                   presetn = 1;
  logic                   tck = 0;
  logic                   trst_n = 1;
  logic [127:0]           dm_data = '0;
  logic [7:0]             dm_valid = '0;
  logic [7:0]             dm_frame_start = '0;
  logic [7:0]             dm_cw_start = '0;
  logic [7:0]             dm_cw_end = '0;
  logic [7:0]             dm_cw_pass = '0;
  logic [127:0]           dm_cw_mse = '0;
  logic [63:0]            fr_data;
  logic [3:0]             fr_valid;
  logic [3:0]             fr_frame_start;
  logic [3:0]             fr_cw_start;
  logic [3:0]             fr_cw_pass;
  logic [3:0]             fr_branch;
  logic [11:0]            paddr = '0;
  logic                   psel = 0;
  logic                   penable = 0;
  logic                   pwrite = 0;
  logic [31:0]            pwdata = '0;
  logic [3:0]             pstrb = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  real clk_period = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  always #10 pclk = ~pclk;
  always #25 tck = ~tck;

  hsw_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dm_data       (dm_data),
    .dm_valid      (dm_valid),
    .dm_frame_start(dm_frame_start),
    .dm_cw_start   (dm_cw_start),
    .dm_cw_end     (dm_cw_end),
    .dm_cw_pass    (dm_cw_pass),
    .dm_cw_mse     (dm_cw_mse),
    .fr_data       (fr_data),
    .fr_valid      (fr_valid),
    .fr_frame_start(fr_frame_start),
    .fr_cw_start   (fr_cw_start),
    .fr_cw_pass    (fr_cw_pass),
    .fr_branch     (fr_branch),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .test_clk      ('0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int problems;
  longint cycle;
  string step = "start";
  int unsigned seed = 1;

  always @(posedge clk) cycle++;

  function automatic void problem(string msg);
    $display("SURVIVOR EGRESS FAIL %s: %s (clk cycle %0d)", step, msg, cycle);
    problems++;
  endfunction

  function automatic int unsigned next_rand();
    seed = seed * 1664525 + 1013904223;
    return seed >> 8;
  endfunction

  // a word with exactly two bits at 0
  function automatic bit [15:0] two_zeros(int first, int second);
    bit [15:0] word = '1;
    word[first] = 0;
    word[second] = 0;
    return word;
  endfunction

  function automatic bit [15:0] dense_word();
    int first = int'(next_rand() % 16);
    int second = (first + 1 + int'(next_rand() % 15)) % 16;
    return two_zeros(first, second);
  endfunction

  // frame count as one of the 120 words with two zeros
  function automatic bit [15:0] count_word(int frame);
    int n = frame % 120;
    for (int first = 0; first < 16; first++)
      for (int second = first + 1; second < 16; second++) begin
        if (n == 0)
          return two_zeros(first, second);
        n--;
      end
    return '1;
  endfunction

  // The demodulators: one stream for every carrier, main and diversity in step (arrival delay 0).
  // Every word has two bits at 0, and before the core reset the payload words are all ones, so
  // the last word that each diversity buffer gives out before the reset is 16'hFFFF.
  // With +inverted every word is inverted, two ones each and a last word of 0. The RTL's zeros for
  // an unread buffer then agree with main as the stale all-ones word does without it.
  bit        inverted;
  bit        stream_on;
  bit        payload_ones;
  bit [3:0]  main_on;
  bit [3:0]  div_on;
  int        frame;
  int        offset;
  int        return_frame = -1;
  int        fail_frame = -1;
  bit [15:0] header[$][HEADER_WORDS];

  function automatic void new_header();
    bit [15:0] words[HEADER_WORDS];
    int agree;
    words[0] = ALIGN_WORD;
    words[1] = count_word(frame);
    for (int i = 2; i < HEADER_WORDS; i++)
      words[i] = dense_word();
    foreach (header[f]) begin
      agree = 0;
      for (int i = 0; i < HEADER_WORDS; i++)
        agree += $countones(~(header[f][i] ^ words[i]));
      if (agree >= int'(DEF_PEAK_MIN))
        problem($sformatf("stimulus: the headers of frames %0d and %0d agree in %0d bits", f, frame, agree));
    end
    header.push_back(words);
  endfunction

  always @(posedge clk) begin
    #1;
    dm_valid = '0;
    dm_frame_start = '0;
    dm_cw_start = '0;
    dm_cw_end = '0;
    dm_cw_pass = '0;
    if (stream_on) begin
      bit [15:0] word;
      bit [7:0] on;
      if (offset == 0)
        new_header();
      if (frame == return_frame && offset == 0)
        div_on = '1;
      word = offset < HEADER_WORDS ? header[frame][offset] : (payload_ones ? 16'hFFFF : dense_word());
      for (int c = 0; c < 4; c++) begin
        on[2*c] = main_on[c];
        on[2*c + 1] = div_on[c];
      end
      if (inverted)
        word = ~word;
      for (int b = 0; b < 8; b++) begin
        dm_data[16*b +: 16] = word;
        dm_cw_mse[16*b +: 16] = 16'(100 + frame);
      end
      dm_valid = on;
      dm_frame_start = offset == 0 ? on : '0;
      dm_cw_start = offset % CW_WORDS == 0 ? on : '0;
      dm_cw_end = offset % CW_WORDS == CW_WORDS - 1 ? on : '0;
      dm_cw_pass = dm_cw_end;
      if (frame == fail_frame && offset == 2 * CW_WORDS - 1)
        dm_cw_pass &= 8'b1010_1010;
      offset++;
      if (offset == FRAME_WORDS) begin
        offset = 0;
        frame++;
      end
    end
  end

  // Frame starts on the framer outputs since the last core reset, and the codeword that follows
  // the fourth
  int reads[4];
  bit [3:0] switch_seen;
  bit [3:0] switch_branch;
  bit [3:0] switch_pass;

  always @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (fr_valid[c] && fr_cw_start[c]) begin
        if (fr_frame_start[c]) begin
          reads[c]++;
        end else if (reads[c] == 4 && !switch_seen[c]) begin
          switch_seen[c] = 1;
          switch_branch[c] = fr_branch[c];
          switch_pass[c] = fr_cw_pass[c];
        end
      end

  // APB, one wait state
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output bit err);
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1;
    do @(posedge pclk); while (!pready);
    rdata = prdata;
    err = pslverr;
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic wait_core_ready();
    bit [31:0] status = '0;
    bit err;
    longint start = cycle;
    while (!(status[0] && !status[1])) begin
      apb_access(0, 12'h004, '0, status, err);
      if (cycle - start > READY_LIMIT) begin
        problem($sformatf("no core_ready within %0d cycles (STATUS %08h)", READY_LIMIT, status));
        $finish;
      end
    end
  endtask

  task automatic wait_reads(input int count);
    longint start = cycle;
    while (reads[0] < count || reads[1] < count || reads[2] < count || reads[3] < count) begin
      @(posedge clk);
      if (cycle - start > READ_LIMIT) begin
        problem($sformatf("frame starts read by the slices %0d %0d %0d %0d, waited for %0d",
                          reads[0], reads[1], reads[2], reads[3], count));
        $finish;
      end
    end
  endtask

  // Snapshot of every slice, compared field by field with the expected status
  task automatic check_status(input bit locked, input bit aligned, input bit [1:0] running, input int lag,
                              input int peak);
    bit [31:0] value;
    bit [31:0] values[4];
    bit err;
    bit [31:0] status = 32'h4;
    apb_access(1, 12'h008, 32'h1, value, err);
    if (err)
      problem("SNAPSHOT write answered with pslverr");
    while (status[2])
      apb_access(0, 12'h004, '0, status, err);
    for (int c = 0; c < 4; c++) begin
      apb_access(0, 12'(12'h120 + 12'h40 * c), '0, value, err);
      values[c] = value;
      if (err)
        problem($sformatf("slice %0d: SLICE_STATUS read answered with pslverr", c));
      if (value[0] != 1'b0)
        problem($sformatf("slice %0d selected %0d, expected 0 (SLICE_STATUS %08h)", c, value[0], value));
      if (value[1] != locked)
        problem($sformatf("slice %0d locked %0d, expected %0d (SLICE_STATUS %08h)", c, value[1], locked, value));
      if (value[2] != aligned)
        problem($sformatf("slice %0d aligned %0d, expected %0d (SLICE_STATUS %08h)", c, value[2], aligned, value));
      if (value[4:3] != running)
        problem($sformatf("slice %0d running %b, expected %b (SLICE_STATUS %08h)", c, value[4:3], running, value));
      if (locked && int'($signed(value[14:8])) != lag)
        problem($sformatf("slice %0d lag %0d, expected %0d (SLICE_STATUS %08h)", c, $signed(value[14:8]), lag, value));
      if (int'(value[25:16]) != peak)
        problem($sformatf("slice %0d peak %0d, expected %0d (SLICE_STATUS %08h)", c, value[25:16], peak, value));
    end
    $display("SURVIVOR EGRESS %s: SLICE_STATUS %08h %08h %08h %08h at clk cycle %0d", step,
             values[0], values[1], values[2], values[3], cycle);
  endtask

  logic [63:0] stale;
  longint start;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    inverted = $test$plusargs("inverted");

    // power-up
    #1;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #200;
    presetn = 1;
    trst_n = 1;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
    wait_core_ready();

    // Traffic on both branches until one frame start has been read and the read pointers are
    // in the payload, then a core reset. The demodulators finish their frame into the core
    // held in reset and stop.
    step = "traffic";
    @(posedge clk);
    main_on = '1;
    div_on = '1;
    payload_ones = 1;
    stream_on = 1;
    wait_reads(1);
    repeat (100) @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 0;
    for (int c = 0; c < 4; c++)
      reads[c] = 0;
    @(posedge clk);
    while (offset != 0)
      @(posedge clk);
    stream_on = 0;
    main_on = '0;
    div_on = '0;
    stale = {dut.u_slice3.u_sram_div.b_dout, dut.u_slice2.u_sram_div.b_dout,
             dut.u_slice1.u_sram_div.b_dout, dut.u_slice0.u_sram_div.b_dout};
    if (stale != (inverted ? '0 : '1))
      problem($sformatf("stimulus: the diversity buffers' read data after the reset are %016h", stale));
    #(clk_period * 0.61);
    rst_n = 1;
    wait_core_ready();

    // Main alone from a frame start. The window of the second frame start that the slices read
    // has full delay lines and an unread diversity buffer, whose zeros agree with each main word
    // in its two zero bits at every tap.
    step = "diversity lost";
    @(posedge clk);
    main_on = '1;
    payload_ones = 0;
    return_frame = frame + 2;
    fail_frame = frame + 3;
    stream_on = 1;
    wait_reads(2);
    repeat (100) @(posedge clk);
    check_status(0, 0, 2'b01, 0, (inverted ? WORD_W - 2 : 2) * HEADER_WORDS);

    // Diversity comes back in step with the third frame. At its read the measurement of the
    // second frame finds diversity running, and its peak is below PEAK_MIN, so the coarse step
    // aligns diversity instead, and the third frame's window matches whole.
    step = "diversity back";
    wait_reads(3);
    repeat (100) @(posedge clk);
    check_status(0, 0, 2'b11, 0, HEADER_WORDS * WORD_W);

    step = "diversity in step";
    wait_reads(4);
    repeat (40) @(posedge clk);
    check_status(1, 1, 2'b11, 0, HEADER_WORDS * WORD_W);

    // Main's second codeword of that frame fails and diversity's copy passes.
    step = "switch";
    start = cycle;
    while (switch_seen != 4'hF && cycle - start < READ_LIMIT)
      @(posedge clk);
    for (int c = 0; c < 4; c++)
      if (!switch_seen[c])
        problem($sformatf("carrier %0d sent no codeword after its fourth frame start", c));
      else if (switch_branch[c] != 1'b1 || switch_pass[c] != 1'b1)
        problem($sformatf("carrier %0d sent %s failing codeword (fr_branch %b fr_cw_pass %b), expected diversity's",
                          c, switch_branch[c] ? "diversity's" : "main's", switch_branch[c], switch_pass[c]));
    if (switch_seen == 4'hF && switch_branch == 4'hF && switch_pass == 4'hF)
      $display("SURVIVOR EGRESS switch: every carrier sent diversity's copy of main's failing codeword");

    if (problems == 0)
      $display("SURVIVOR EGRESS PASS");
    else
      $display("SURVIVOR EGRESS FAIL: %0d problems", problems);
    $finish;
  end

endmodule
