`timescale 1ns/1ps
// One ingress unit, first under the demodulator input rules and then with codewords of 16 words.
module survivor_ingress;

  import hsw_pkg::*;

  localparam int LEGAL_CYCLES = 300000;
  localparam int SHORT_WORDS = 16;
  localparam int SHORT_CODEWORDS = 12;

  logic              clk = 0;
  logic              rst_n = 0;
  logic              clear = 0;
  logic [WORD_W-1:0] dm_data = '0;
  logic              dm_valid = 0;
  logic              dm_frame_start = 0;
  logic              dm_cw_start = 0;
  logic              dm_cw_end = 0;
  logic              dm_cw_pass = 0;
  logic [MSE_W-1:0]  dm_cw_mse = '0;
  logic              pop = 0;
  logic              overflow = 0;

  logic              a_men;
  logic              a_wen;
  logic [ADDR_W-1:0] a_addr;
  logic [WORD_W-1:0] a_din;
  logic              write;
  logic              head_valid;
  logic [ADDR_W-1:0] head_start;
  logic              head_frame;
  logic              head_status;
  logic              head_pass;
  logic [MSE_W-1:0]  head_mse;
  logic [ADDR_W-1:0] head_last;
  logic              frame_valid;
  logic              frame_seen;
  logic [ADDR_W-1:0] frame_addr;
  logic [ADDR_W-1:0] frame_age;
  logic              running;
  logic              codeword_failed;

  real clk_period = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  hsw_ingress dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .hold           (1'b0),
    .silence        (10'd64),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .dm_frame_start (dm_frame_start),
    .dm_cw_start    (dm_cw_start),
    .dm_cw_end      (dm_cw_end),
    .dm_cw_pass     (dm_cw_pass),
    .dm_cw_mse      (dm_cw_mse),
    .a_men          (a_men),
    .a_wen          (a_wen),
    .a_addr         (a_addr),
    .a_din          (a_din),
    .write          (write),
    .pop            (pop),
    .load_head      (1'b0),
    .overflow       (overflow),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_frame     (head_frame),
    .head_status    (head_status),
    .head_pass      (head_pass),
    .head_mse       (head_mse),
    .head_last      (head_last),
    .frame_valid    (frame_valid),
    .frame_seen     (frame_seen),
    .frame_addr     (frame_addr),
    .frame_age      (frame_age),
    .running        (running),
    .codeword_failed(codeword_failed)
  );

  int problems;
  longint cycle;
  int unsigned seed = 1;
  string phase = "rules";

  always @(posedge clk) cycle++;

  function automatic int unsigned next_rand();
    seed = seed * 1664525 + 1013904223;
    return seed >> 8;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(next_rand() % (hi - lo + 1));
  endfunction

  function automatic void problem(string msg);
    $display("SURVIVOR INGRESS FAIL %s: %s (cycle %0d)", phase, msg, cycle);
    problems++;
  endfunction

  // The demodulator's stream: frames of whole codewords, one word at a time
  int cw_words[$];
  int cw_index;
  int cw_pos;
  int frames_made;

  function automatic void new_frame(int short_words);
    int total = 0;
    int count;
    cw_words.delete();
    if (short_words > 0) begin
      for (int i = 0; i < SHORT_CODEWORDS; i++)
        cw_words.push_back(short_words);
    end else begin
      // Many frames carry 9 or more codewords, so that the 9th codeword start comes up often.
      // A quarter of the frames hold only codewords as short as the rules allow, which puts
      // that start at frame offset 512, right after the frame start is forgotten by age.
      bit shortest = pick(0, 3) == 0;
      count = shortest ? pick(9, 12) : pick(3, 12);
      for (int i = 0; i < count || total < 512; i++) begin
        int words = (shortest || pick(0, 2) == 0) ? 64 : pick(64, 256);
        cw_words.push_back(words);
        total += words;
      end
    end
    cw_index = 0;
    cw_pos = 0;
    frames_made++;
  endfunction

  // drive the next word of the stream, or nothing
  task automatic drive_word(input bit deliver, input int short_words);
    dm_valid = deliver;
    dm_frame_start = 0;
    dm_cw_start = 0;
    dm_cw_end = 0;
    dm_cw_pass = 0;
    dm_cw_mse = '0;
    dm_data = '0;
    if (!deliver)
      return;
    dm_data = WORD_W'(next_rand());
    dm_frame_start = cw_index == 0 && cw_pos == 0;
    dm_cw_start = cw_pos == 0;
    if (cw_pos == cw_words[cw_index] - 1) begin
      dm_cw_end = 1;
      dm_cw_pass = next_rand() % 4 != 0;
      dm_cw_mse = MSE_W'(next_rand());
    end
    cw_pos++;
    if (cw_pos == cw_words[cw_index]) begin
      cw_pos = 0;
      cw_index++;
      if (cw_index == cw_words.size())
        new_frame(short_words);
    end
  endtask

  // lose words as a demodulator does while it is out
  task automatic skip_words(input int count);
    repeat (count) begin
      cw_pos++;
      if (cw_pos == cw_words[cw_index]) begin
        cw_pos = 0;
        cw_index++;
        if (cw_index == cw_words.size())
          new_frame(0);
      end
    end
  endtask

  // Slot reuse, followed from the unit's ports: the unit registers its inputs, so a push is a
  // write with the codeword or frame start that was driven one cycle before.
  logic port_frame;
  logic port_cw_start;
  bit   tracking;
  bit   forgotten;
  bit   reported;
  int   pushes;
  int   frame_offset;
  int   reuse_offset;
  int   reuses;
  int   first_reuse_offset = 1 << 30;
  int   short_reuses;

  always @(posedge clk) begin
    port_frame <= dm_frame_start;
    port_cw_start <= dm_cw_start;
  end

  always @(negedge clk) begin
    if (rst_n && !clear) begin
      if (write && port_frame) begin
        tracking = 1;
        forgotten = 0;
        pushes = 1;
        frame_offset = 0;
      end else if (tracking) begin
        if (write) begin
          frame_offset++;
          if (port_cw_start) begin
            pushes++;
            if (pushes == DESC_DEPTH + 1 && !forgotten) begin
              forgotten = 1;
              reuse_offset = frame_offset;
              if (phase == "rules") begin
                reuses++;
                first_reuse_offset = frame_offset < first_reuse_offset ? frame_offset : first_reuse_offset;
              end else
                short_reuses++;
              reported = frame_seen || frame_valid;
              if (reported)
                problem($sformatf("frame_seen %b frame_valid %b at the codeword start that reuses the frame start's descriptor slot (frame offset %0d)",
                                  frame_seen, frame_valid, frame_offset));
            end
          end
        end
        if (forgotten && !reported && (frame_seen || frame_valid) && frame_offset > reuse_offset) begin
          problem($sformatf("frame_seen %b frame_valid %b after the frame start's descriptor slot was reused (frame offset %0d)",
                            frame_seen, frame_valid, frame_offset));
          reported = 1;
        end
      end
    end
    if (rst_n && clear)
      tracking = 0;
  end

  // stimulus
  int silent_left;
  int clear_left;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    new_frame(0);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1;

    // Under the rules: gaps, silences longer than SILENCE during which words are lost, clears,
    // overflows and pops at random
    repeat (LEGAL_CYCLES) begin
      @(posedge clk);
      #1;
      clear = 0;
      if (clear_left > 0) begin
        clear = 1;
        clear_left--;
      end else if (pick(0, 9999) == 0) begin
        clear = 1;
        clear_left = pick(0, 3);
      end
      pop = head_valid && pick(0, 7) == 0;
      overflow = pick(0, 999) == 0;
      if (silent_left > 0) begin
        silent_left--;
        skip_words(1);
        drive_word(0, 0);
      end else if (pick(0, 2999) == 0) begin
        silent_left = pick(70, 400);
        drive_word(0, 0);
      end else begin
        drive_word(pick(0, 9) != 0, 0);
      end
    end
    if (reuses == 0)
      problem("no codeword start reused a frame start's slot");
    $display("SURVIVOR INGRESS rules: %0d frames, the 9th codeword start of a frame came %0d times, the earliest at frame offset %0d, each with the frame start already forgotten",
             frames_made, reuses, first_reuse_offset);

    // Codewords of 16 words, which the rules exclude: the 9th codeword start of a frame comes
    // at frame offset 128, and only the overwrite compare forgets the frame start.
    @(posedge clk);
    #1;
    phase = "short codewords";
    drive_word(0, 0);
    pop = 0;
    overflow = 0;
    clear = 1;
    @(posedge clk);
    #1;
    clear = 0;
    new_frame(SHORT_WORDS);
    for (int i = 0; i < 3 * SHORT_WORDS * SHORT_CODEWORDS; i++) begin
      drive_word(1, SHORT_WORDS);
      @(posedge clk);
      #1;
    end
    drive_word(0, 0);
    repeat (4) @(posedge clk);
    if (short_reuses != 3)
      problem($sformatf("%0d frames of short codewords reused a frame start's slot, expected 3", short_reuses));
    else if (problems == 0)
      $display("SURVIVOR INGRESS short codewords: the frame start forgotten at the 9th codeword start (offset %0d) in 3 frames",
               reuse_offset);

    if (problems == 0)
      $display("SURVIVOR INGRESS PASS");
    else
      $display("SURVIVOR INGRESS FAIL: %0d problems", problems);
    $finish;
  end

endmodule
