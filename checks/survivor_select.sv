`timescale 1ns/1ps
// hsw_top with both branches of every carrier lost and one of them coming back, through the ports,
// and one slice's fill target raised after its restart.
module survivor_select;

  import hsw_pkg::*;

  localparam int FRAME_WORDS = 656;
  localparam int LOST_FRAME = 4;
  localparam int STOP_FRAME = 6;
  localparam int RETURN_FRAME = 8;
  localparam int END_FRAME = 11;
  localparam bit [15:0] ALIGN_WORD = 16'hB5C3;
  localparam int READY_LIMIT = 20000;
  localparam int MSE = 500;

  // The streams stall after the word that makes RETURN_FRAME's start T words old, and slice
  // RAISED_CARRIER gets a new T in the stall. The stall stays below SILENCE (64 cycles), so that
  // no branch stops in it.
  localparam int RAISED_CARRIER = 3;
  localparam int RAISED_TARGET = 412;
  localparam int STALL_LIMIT = 48;

  // The first word of a restart frame leaves a few words after the fill has passed T: the port
  // registers, the pointer and the four cycles to fr_data.
  localparam int START_SLACK = 16;

  // Codeword lengths. A stopped main keeps T = 328 words, so its read side rests at offset 328
  // of its last frame: a codeword start in carriers 0 and 2, and 72 words into the codeword at
  // offset 256 in carriers 1 and 3.
  localparam int LENGTHS[2][4] = '{'{164, 164, 164, 164}, '{128, 128, 200, 200}};
  localparam int REST = FRAME_WORDS - int'(DEF_FILL_TARGET);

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

  always @(posedge clk) cycle++;

  function automatic void problem(string msg);
    $display("SURVIVOR SELECT FAIL %s: %s (clk cycle %0d)", step, msg, cycle);
    problems++;
  endfunction

  // frame layout
  int length_at[4][FRAME_WORDS];
  int start_of[4][FRAME_WORDS];

  // Words. The first word of a frame is its count and the second the alignment word, the rest
  // of the header is random-like per carrier and frame, and a payload word holds its frame and
  // offset, so that every codeword's first word names it.
  function automatic bit [15:0] word(int c, int frame, int pos);
    bit [31:0] x;
    if (pos == 0)
      return 16'(frame);
    if (pos == 1)
      return ALIGN_WORD;
    if (pos >= HEADER_WORDS)
      return {frame[5:0], pos[9:0]};
    x = 32'(c) * 32'h9E37_79B9 + 32'(frame) * 32'h85EB_CA6B + 32'(pos) * 32'hC2B2_AE35;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x[15:0];
  endfunction

  function automatic string name_of(bit [15:0] data);
    if (data < 16'(HEADER_WORDS))
      return $sformatf("frame %0d's start", data);
    return $sformatf("frame %0d offset %0d", data[15:10], data[9:0]);
  endfunction

  function automatic string branch_name(int branch);
    return branch ? "diversity" : "main";
  endfunction

  // The demodulators, every branch at one word a cycle and in step. Diversity is lost from frame
  // LOST_FRAME on and main from STOP_FRAME on, both at a frame start. At RETURN_FRAME main comes
  // back on carriers 0 and 1 and diversity on carriers 2 and 3.
  bit       stream_on;
  bit       stalled;
  bit       stall_done;
  bit [1:0] on[4];
  int       frame;
  int       offset;

  function automatic int returning(int c);
    return c < 2 ? 0 : 1;
  endfunction

  always @(posedge clk) begin
    #1;
    dm_valid = '0;
    dm_frame_start = '0;
    dm_cw_start = '0;
    dm_cw_end = '0;
    dm_cw_pass = '0;
    if (stream_on && !stalled && frame < END_FRAME) begin
      if (offset == 0)
        for (int c = 0; c < 4; c++) begin
          if (frame == 0)
            on[c] = 2'b11;
          if (frame == LOST_FRAME)
            on[c][1] = 0;
          if (frame == STOP_FRAME)
            on[c][0] = 0;
          if (frame == RETURN_FRAME)
            on[c][returning(c)] = 1;
        end
      for (int c = 0; c < 4; c++) begin
        automatic bit first = start_of[c][offset] == offset;
        automatic bit last = start_of[c][offset] + length_at[c][start_of[c][offset]] == offset + 1;
        for (int k = 0; k < 2; k++) begin
          automatic int b = 2 * c + k;
          dm_data[16*b +: 16] = word(c, frame, offset);
          dm_cw_mse[16*b +: 16] = 16'(MSE);
          dm_valid[b] = on[c][k];
          dm_frame_start[b] = on[c][k] && offset == 0;
          dm_cw_start[b] = on[c][k] && first;
          dm_cw_end[b] = on[c][k] && last;
          dm_cw_pass[b] = on[c][k] && last;
        end
      end
      offset++;
      if (offset == FRAME_WORDS) begin
        offset = 0;
        frame++;
      end
      if (frame == RETURN_FRAME && offset == int'(DEF_FILL_TARGET) && !stall_done) begin
        stalled = 1;
        stall_done = 1;
      end
    end
  end

  // Expected codewords per carrier: every one up to the rest of main's last frame, with the
  // codeword that holds the rest going out whole, then from the restart at RETURN_FRAME's start
  // every one of the branch that came back.
  typedef struct {
    int frame;
    int pos;
    int length;
    int branch;
  } codeword_t;

  codeword_t expected[4][$];
  int        return_codewords[4];

  initial
    for (int c = 0; c < 4; c++) begin
      automatic int start = 0;
      for (int i = 0; i < 4; i++) begin
        for (int pos = start; pos < start + LENGTHS[c % 2][i]; pos++)
          start_of[c][pos] = start;
        length_at[c][start] = LENGTHS[c % 2][i];
        start += LENGTHS[c % 2][i];
      end
      for (int f = 0; f < END_FRAME; f++)
        for (int pos = 0; pos < FRAME_WORDS; pos++) begin
          if (start_of[c][pos] != pos)
            continue;
          if (f < STOP_FRAME - 1 || (f == STOP_FRAME - 1 && pos < REST))
            expected[c].push_back('{f, pos, length_at[c][pos], 0});
          if (f >= RETURN_FRAME) begin
            expected[c].push_back('{f, pos, length_at[c][pos], returning(c)});
            if (f < RETURN_FRAME + 2)
              return_codewords[c]++;
          end
        end
    end

  // framer monitor
  codeword_t current[4];
  int        words_left[4];
  bit [3:0]  broken;
  int        sent_after_return[4];
  longint    restart_cycle[4];
  codeword_t last_before[4];
  longint    last_word_cycle[4];
  int        pause[4];
  int        pause_words[4];
  codeword_t pause_codeword[4];
  int        return_words_in[4];
  int        return_pause[4];
  int        return_pause_words[4];
  codeword_t return_pause_codeword[4];

  always @(negedge clk)
    for (int c = 0; c < 4; c++) begin
      if (broken[c] || fr_valid[c] !== 1'b1)
        continue;
      if (fr_cw_start[c]) begin
        codeword_t e;
        if (words_left[c] != 0)
          problem($sformatf("carrier %0d cut %s from %s after %0d of %0d words", c,
                            name_of(word(c, current[c].frame, current[c].pos)), branch_name(current[c].branch),
                            current[c].length - words_left[c], current[c].length));
        if (expected[c].size() == 0) begin
          problem($sformatf("carrier %0d sent %s from %s after its last expected codeword", c, name_of(fr_data[16*c +: 16]),
                            branch_name(fr_branch[c])));
          broken[c] = 1;
          continue;
        end
        e = expected[c].pop_front();
        if (fr_data[16*c +: 16] !== word(c, e.frame, e.pos) || fr_branch[c] !== 1'(e.branch)
            || fr_frame_start[c] !== (e.pos == 0) || fr_cw_pass[c] !== 1'b1) begin
          problem($sformatf("carrier %0d sent %s from %s, expected %s from %s", c, name_of(fr_data[16*c +: 16]),
                            branch_name(fr_branch[c]), name_of(word(c, e.frame, e.pos)), branch_name(e.branch)));
          broken[c] = 1;
          continue;
        end
        if (e.frame >= RETURN_FRAME) begin
          if (sent_after_return[c] == 0) begin
            restart_cycle[c] = cycle;
            return_words_in[c] = (frame - RETURN_FRAME) * FRAME_WORDS + offset;
          end
          sent_after_return[c]++;
        end else begin
          last_before[c] = e;
        end
        current[c] = e;
        words_left[c] = e.length - 1;
      end else begin
        automatic int done = current[c].length - words_left[c];
        if (words_left[c] == 0) begin
          problem($sformatf("carrier %0d sent a word outside a codeword", c));
          broken[c] = 1;
          continue;
        end
        if (fr_data[16*c +: 16] !== word(c, current[c].frame, current[c].pos + done) || fr_frame_start[c] !== 1'b0) begin
          problem($sformatf("carrier %0d sent %04h as word %0d of %s, expected %04h", c, fr_data[16*c +: 16], done,
                            name_of(word(c, current[c].frame, current[c].pos)),
                            word(c, current[c].frame, current[c].pos + done)));
          broken[c] = 1;
          continue;
        end
        if (cycle - last_word_cycle[c] - 1 > pause[c]) begin
          pause[c] = int'(cycle - last_word_cycle[c] - 1);
          pause_words[c] = done;
          pause_codeword[c] = current[c];
        end
        if (current[c].frame >= RETURN_FRAME && cycle - last_word_cycle[c] - 1 > return_pause[c]) begin
          return_pause[c] = int'(cycle - last_word_cycle[c] - 1);
          return_pause_words[c] = done;
          return_pause_codeword[c] = current[c];
        end
        words_left[c]--;
      end
      last_word_cycle[c] = cycle;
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

  // New T for one slice while the streams stall, written and carried to the slice before the stall
  // ends
  task automatic raise_target();
    bit [31:0] value;
    bit [31:0] status = 32'h2;
    bit err;
    longint start = cycle;
    apb_access(1, 12'(12'h104 + 12'h40 * RAISED_CARRIER), 32'(RAISED_TARGET), value, err);
    if (err)
      problem($sformatf("FILL_TARGET write to slice %0d answered with pslverr", RAISED_CARRIER));
    while (status[1])
      apb_access(0, 12'h004, '0, status, err);
    repeat (4) @(posedge clk);
    if (cycle - start > STALL_LIMIT)
      problem($sformatf("stimulus: the FILL_TARGET write took %0d cycles of the stall, more than %0d",
                        cycle - start, STALL_LIMIT));
    $display("SURVIVOR SELECT fill target: slice %0d's FILL_TARGET raised to %0d in a %0d-cycle stall of the streams after frame %0d's word %0d",
             RAISED_CARRIER, RAISED_TARGET, cycle - start, RETURN_FRAME, int'(DEF_FILL_TARGET) - 1);
    #1;
    stalled = 0;
  endtask

  task automatic wait_stream(input int until_frame, input int until_offset);
    while (frame < until_frame || (frame == until_frame && offset < until_offset))
      @(posedge clk);
  endtask

  // Snapshot of every slice, compared with the expected selection, lock state and switch count
  // since the last clearing snapshot
  task automatic check_status(input bit [3:0] selected, input bit locked, input bit aligned,
                              input bit [1:0] running[4], input int switches[4], input bit clear);
    bit [31:0] value;
    bit [31:0] values[4];
    bit err;
    bit [31:0] status = 32'h4;
    apb_access(1, 12'h008, {30'd0, clear, 1'b1}, value, err);
    if (err)
      problem("SNAPSHOT write answered with pslverr");
    while (status[2])
      apb_access(0, 12'h004, '0, status, err);
    for (int c = 0; c < 4; c++) begin
      apb_access(0, 12'(12'h120 + 12'h40 * c), '0, value, err);
      values[c] = value;
      if (err)
        problem($sformatf("slice %0d: SLICE_STATUS read answered with pslverr", c));
      if (value[0] != selected[c])
        problem($sformatf("slice %0d selected %0d, expected %0d (SLICE_STATUS %08h)", c, value[0], selected[c], value));
      if (value[1] != locked)
        problem($sformatf("slice %0d locked %0d, expected %0d (SLICE_STATUS %08h)", c, value[1], locked, value));
      if (value[2] != aligned)
        problem($sformatf("slice %0d aligned %0d, expected %0d (SLICE_STATUS %08h)", c, value[2], aligned, value));
      if (value[4:3] != running[c])
        problem($sformatf("slice %0d running %b, expected %b (SLICE_STATUS %08h)", c, value[4:3], running[c], value));
      apb_access(0, 12'(12'h130 + 12'h40 * c), '0, value, err);
      if (err)
        problem($sformatf("slice %0d: SWITCHES read answered with pslverr", c));
      else if (int'(value) != switches[c])
        problem($sformatf("slice %0d SWITCHES %0d, expected %0d", c, value, switches[c]));
    end
    $display("SURVIVOR SELECT %s: SLICE_STATUS %08h %08h %08h %08h at clk cycle %0d", step,
             values[0], values[1], values[2], values[3], cycle);
  endtask

  initial begin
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

    // Both branches from frame 0. The restart takes main at frame 0, and from frame 1's read
    // diversity is locked and aligned.
    @(posedge clk);
    stream_on = 1;
    step = "in step";
    wait_stream(3, 300);
    check_status(4'b0000, 1, 1, '{2'b11, 2'b11, 2'b11, 2'b11}, '{0, 0, 0, 0}, 1);

    // Diversity is lost, so it is neither locked nor aligned when main stops at frame 6.
    step = "diversity lost";
    wait_stream(5, 300);
    check_status(4'b0000, 0, 0, '{2'b01, 2'b01, 2'b01, 2'b01}, '{0, 0, 0, 0}, 0);

    // Main stops with the output between codewords (carriers 0 and 2) or inside one (1 and 3),
    // and the slice must wait for the restart. It takes the branch that comes back at the start
    // of RETURN_FRAME once that start is T words old: main again on carriers 0 and 1, diversity on
    // 2 and 3, which counts as a switch.
    step = "restart";

    // The streams stall right after that word, so every slice has restarted and reads nothing
    // until they go on. A T written now must hold for the restart frame, because no codeword
    // has been taken since the restart.
    wait (stalled);
    step = "fill target";
    raise_target();
    step = "restart";
    wait_stream(RETURN_FRAME + 2, FRAME_WORDS - REST + 100);
    for (int c = 0; c < 4; c++)
      if (!broken[c] && sent_after_return[c] < return_codewords[c])
        problem($sformatf("carrier %0d sent %0d of the %0d codewords of frames %0d and %0d (the last one before: %s)",
                          c, sent_after_return[c], return_codewords[c], RETURN_FRAME, RETURN_FRAME + 1,
                          name_of(word(c, last_before[c].frame, last_before[c].pos))));
    check_status(4'b1100, 0, 0, '{2'b01, 2'b01, 2'b10, 2'b10}, '{0, 0, 1, 1}, 0);

    for (int c = 0; c < 4; c++)
      if (!broken[c] && sent_after_return[c] >= return_codewords[c])
        $display("SURVIVOR SELECT carrier %0d: main stopped %s, %s restarted at frame %0d's start (clk cycle %0d)",
                 c, pause[c] == 0 ? "between codewords, no pause inside one"
                                  : $sformatf("%0d words into %s, which paused %0d cycles", pause_words[c],
                                              name_of(word(c, pause_codeword[c].frame, pause_codeword[c].pos)), pause[c]),
                 branch_name(returning(c)), RETURN_FRAME, restart_cycle[c]);

    // The restart frame's first word leaves once the fill has passed the slice's T, and from
    // then on the read side keeps pace with the stream, so no codeword pauses.
    step = "fill target";
    for (int c = 0; c < 4; c++) begin
      automatic int target = c == RAISED_CARRIER ? RAISED_TARGET : int'(DEF_FILL_TARGET);
      automatic int earlier = problems;
      if (broken[c] || sent_after_return[c] == 0)
        continue;
      if (return_words_in[c] <= target || return_words_in[c] > target + START_SLACK)
        problem($sformatf("carrier %0d sent frame %0d's start with %0d words of the frame in, expected %0d to %0d at T = %0d",
                          c, RETURN_FRAME, return_words_in[c], target + 1, target + START_SLACK, target));
      if (return_pause[c] != 0)
        problem($sformatf("carrier %0d paused %0d cycles after word %0d of %s", c, return_pause[c],
                          return_pause_words[c],
                          name_of(word(c, return_pause_codeword[c].frame, return_pause_codeword[c].pos))));
      if (problems == earlier)
        $display("SURVIVOR SELECT carrier %0d: T %0d, frame %0d's start left with %0d words of the frame in, no pause inside a codeword since",
                 c, target, RETURN_FRAME, return_words_in[c]);
    end

    if (problems == 0)
      $display("SURVIVOR SELECT PASS");
    else
      $display("SURVIVOR SELECT FAIL: %0d problems", problems);
    $finish;
  end

endmodule
