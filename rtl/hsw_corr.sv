// Header correlator between the main and diversity read streams.
// Main's words run through a LAGS-tap delay line and diversity's through a LAGS/2 delay, and each
// tap counts the bits that agree between its main word and the delayed diversity word over the 32
// pairs that start when a frame start reaches the centre of the line. A pipelined compare tree then
// picks the tap with the highest count, the lower tap on a tie, and reports its lag and count.
// The diversity line, its copies, the tap sums and the search stages hold between header windows,
// so each sits behind a clock gate that opens only on the cycles whose value is used.
module hsw_corr #(
  parameter int LAGS = hsw_pkg::LAGS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,
  input  logic                              word_valid,
  input  logic [hsw_pkg::WORD_W-1:0]        main_word,
  input  logic [hsw_pkg::WORD_W-1:0]        div_word,
  input  logic [1:0]                        word_fresh,
  input  logic                              frame_start,
  output logic                              meas_valid,
  output logic signed [hsw_pkg::LAG_W-1:0]  meas_lag,
  output logic [hsw_pkg::PEAK_W-1:0]        meas_peak,
  output logic                              span_kept,
  output logic [$clog2(LAGS/2)-1:0]         main_before
);

  localparam int WORD_W = hsw_pkg::WORD_W;
  localparam int PEAK_W = hsw_pkg::PEAK_W;
  localparam int LAG_W = hsw_pkg::LAG_W;
  localparam int HALF = LAGS / 2;
  localparam int GROUP_TAPS = 8;
  localparam int GROUPS = (LAGS + GROUP_TAPS - 1) / GROUP_TAPS;
  localparam int COUNT_W = $clog2(WORD_W + 1);
  localparam int POS_W = $clog2(hsw_pkg::HEADER_WORDS);
  localparam int INDEX_W = $clog2(LAGS);
  localparam int LEVELS = $clog2(LAGS);
  localparam int STAGES = (LEVELS - 1) / 2;
  localparam int BEFORE_W = $clog2(HALF);

  function automatic int level_nodes(int level);
    return (LAGS + (1 << level) - 1) >> level;
  endfunction

  function automatic logic [1:0] full_add(logic a, logic b, logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Carry-save count of the agreeing bits: 11 full adders and 4 half adders
  function automatic logic [COUNT_W-1:0] agree_count(logic [15:0] main, logic [15:0] div);
    logic [15:0] agree;
    logic [4:0][1:0] first_row;
    logic [1:0] ones_a;
    logic [1:0] ones_b;
    logic [1:0] ones_c;
    logic [1:0] twos_a;
    logic [1:0] twos_b;
    logic [1:0] twos_c;
    logic [1:0] twos_d;
    logic [1:0] fours_a;
    logic [1:0] fours_b;
    logic [1:0] eights;
    agree = ~(main ^ div);
    for (int i = 0; i < 5; i++) begin
      first_row[i] = full_add(agree[3*i], agree[3*i+1], agree[3*i+2]);
    end

    // weight 1
    ones_a = full_add(first_row[0][0], first_row[1][0], first_row[2][0]);
    ones_b = full_add(first_row[3][0], first_row[4][0], agree[15]);
    ones_c = {ones_a[0] & ones_b[0], ones_a[0] ^ ones_b[0]};

    // weight 2
    twos_a = full_add(first_row[0][1], first_row[1][1], first_row[2][1]);
    twos_b = full_add(first_row[3][1], first_row[4][1], ones_a[1]);
    twos_c = full_add(twos_a[0], twos_b[0], ones_b[1]);
    twos_d = {twos_c[0] & ones_c[1], twos_c[0] ^ ones_c[1]};

    // weights 4 and 8
    fours_a = full_add(twos_a[1], twos_b[1], twos_c[1]);
    fours_b = {fours_a[0] & twos_d[1], fours_a[0] ^ twos_d[1]};
    eights = {fours_a[1] & fours_b[1], fours_a[1] ^ fours_b[1]};
    return {eights[1], eights[0], fours_b[0], twos_d[0], ones_c[0]};
  endfunction

  logic shift;

  assign shift = word_valid & ~clear;

  // delay lines
  logic [LAGS-1:0][WORD_W-1:0] main_line;
  logic [HALF-1:0][WORD_W-1:0] div_line;
  logic [HALF-1:0] start_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_line <= '0;
      start_line <= '0;
    end else if (clear) begin
      main_line <= '0;
      start_line <= '0;
    end else if (shift) begin
      main_line <= {main_line[LAGS-2:0], main_word};
      start_line <= {start_line[HALF-2:0], frame_start};
    end
  end

  // Window control on the pair being shifted in. Its frame-start flag reaches the end of the
  // start line with this shift, so we decide here and register the flags beside the taps.
  logic running;
  logic [POS_W-1:0] position;
  logic centre_start;
  logic window_start;
  logic in_window;
  logic window_last;

  assign centre_start = start_line[HALF-1];
  assign window_start = ~running & centre_start;
  assign in_window = running | centre_start;
  assign window_last = running & (position == POS_W'(hsw_pkg::HEADER_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
    end else if (clear) begin
      running <= 1'b0;
      position <= '0;
    end else if (shift && in_window) begin
      running <= ~window_last;
      position <= window_last ? '0 : position + 1'b1;
    end
  end

  // The diversity line needs no clear: a window opens only on a frame start shifted in after the
  // clear, so every diversity word it compares arrived after the clear as well.
  // A window pair reads the word that entered the line HALF shifts before it, so the line only has
  // to shift from the frame start's own shift to the end of its window. The start line and the
  // running flag cover exactly that span.
  logic div_line_enable;
  logic div_line_clk;

  assign div_line_enable = shift & (frame_start | (|start_line) | running);

  hsw_clock_gate u_gate_div_line (
    .clk        (clk),
    .enable     (div_line_enable),
    .test_enable(scan_en),
    .gated_clk  (div_line_clk)
  );

  always_ff @(posedge div_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_line <= '0;
    end else begin
      div_line <= {div_line[HALF-2:0], div_word};
    end
  end

  // Clean window (lock rule). Both branches must deliver every word from the frame start to the
  // window's last pair, which is exactly the span in which the diversity line shifts. A tap above
  // the centre also compares main words from before the frame start, so main's run of delivered
  // words at the frame start bounds the lags that may lock.
  logic [BEFORE_W-1:0] main_run;
  logic main_kept;
  logic div_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_run <= '0;
    end else if (clear) begin
      main_run <= '0;
    end else if (shift) begin
      if (!word_fresh[0]) begin
        main_run <= '0;
      end else if (main_run != BEFORE_W'(HALF - 1)) begin
        main_run <= main_run + 1'b1;
      end
    end
  end

  always_ff @(posedge div_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_before <= '0;
      main_kept <= 1'b0;
      div_kept <= 1'b0;
    end else begin
      if (frame_start) begin
        main_before <= main_run;
      end
      main_kept <= (frame_start | main_kept) & word_fresh[0];
      div_kept <= (frame_start | div_kept) & word_fresh[1];
    end
  end

  assign span_kept = main_kept & div_kept;

  // Diversity word broadcast to the taps: one equal copy per group of GROUP_TAPS taps to cut the
  // fan-out. Synthesis must keep these registers apart.
  // The sums read the copies only in the cycle after a window pair is shifted, so they load only then.
  logic [GROUPS-1:0][WORD_W-1:0] div_copy;
  logic div_copy_enable;
  logic div_copy_clk;

  assign div_copy_enable = shift & in_window;

  hsw_clock_gate u_gate_div_copy (
    .clk        (clk),
    .enable     (div_copy_enable),
    .test_enable(scan_en),
    .gated_clk  (div_copy_clk)
  );

  always_ff @(posedge div_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_copy <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        div_copy[g] <= div_line[HALF-1];
      end
    end
  end

  // Pair flags at the taps, one equal copy per group like the diversity word
  logic [GROUPS-1:0] group_add;
  logic [GROUPS-1:0] group_first;
  logic pair_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_add <= '0;
      group_first <= '0;
      pair_last <= 1'b0;
    end else if (clear) begin
      group_add <= '0;
      group_first <= '0;
      pair_last <= 1'b0;
    end else begin
      group_add <= {GROUPS{shift & in_window}};
      group_first <= {GROUPS{shift & window_start}};
      pair_last <= shift & window_last;
    end
  end

  // Accumulators are not cleared: the first pair of each window loads them, and the search reads
  // them only after a whole window. A group's sums change only on its add cycles, so its clock gate
  // opens on group_add, which also covers group_first.
  logic [LAGS-1:0][PEAK_W-1:0] total;

  for (genvar g = 0; g < GROUPS; g++) begin : g_sum
    localparam int FIRST = g * GROUP_TAPS;
    localparam int TAPS = (FIRST + GROUP_TAPS < LAGS) ? GROUP_TAPS : LAGS - FIRST;
    logic [TAPS-1:0][PEAK_W-1:0] sum;
    logic sum_clk;

    hsw_clock_gate u_gate_sum (
      .clk        (clk),
      .enable     (group_add[g]),
      .test_enable(scan_en),
      .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        for (int t = 0; t < TAPS; t++) begin
          sum[t] <= (sum[t] & {PEAK_W{~group_first[g]}})
                    + PEAK_W'(agree_count(main_line[FIRST+t], div_copy[g]));
        end
      end
    end

    assign total[FIRST +: TAPS] = sum;
  end

  // bit 0: totals complete; bit s: search stage s loaded
  logic [STAGES:0] search_valid;

  // search tree, two levels a stage
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = level_nodes(l);
    logic [NODES-1:0][PEAK_W-1:0] count;
    logic [NODES-1:0][INDEX_W-1:0] index;

    if (l == 0) begin : g_leaf
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign count[n] = total[n];
        assign index[n] = INDEX_W'(n);
      end
    end else begin : g_merge
      logic [NODES-1:0][PEAK_W-1:0] best_count;
      logic [NODES-1:0][INDEX_W-1:0] best_index;

      // the upper tap wins only when strictly higher
      for (genvar n = 0; n < NODES; n++) begin : g_node
        if (2 * n + 1 < level_nodes(l - 1)) begin : g_pair
          logic take_upper;
          assign take_upper = g_level[l-1].count[2*n+1] > g_level[l-1].count[2*n];
          assign best_count[n] = take_upper ? g_level[l-1].count[2*n+1] : g_level[l-1].count[2*n];
          assign best_index[n] = take_upper ? g_level[l-1].index[2*n+1] : g_level[l-1].index[2*n];
        end else begin : g_single
          assign best_count[n] = g_level[l-1].count[2*n];
          assign best_index[n] = g_level[l-1].index[2*n];
        end
      end

      // Only the low index bits are registered; the upper ones are the node's position.
      if (l % 2 == 0 && l < LEVELS) begin : g_stage
        logic [NODES-1:0][PEAK_W-1:0] count_q;
        logic [NODES-1:0][l-1:0] low_q;

        logic stage_clk;

        // The stage is read only in the cycle after the one before it holds a whole window's result.
        hsw_clock_gate u_gate_stage (
          .clk        (clk),
          .enable     (search_valid[l/2-1]),
          .test_enable(scan_en),
          .gated_clk  (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
          if (!rst_n) begin
            count_q <= '0;
            low_q <= '0;
          end else begin
            for (int n = 0; n < NODES; n++) begin
              count_q[n] <= best_count[n];
              low_q[n] <= best_index[n][l-1:0];
            end
          end
        end

        for (genvar n = 0; n < NODES; n++) begin : g_node_q
          assign count[n] = count_q[n];
          assign index[n] = INDEX_W'(n << l) | INDEX_W'(low_q[n]);
        end
      end else begin : g_comb
        assign count = best_count;
        assign index = best_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= '0;
    end else if (clear) begin
      search_valid <= '0;
    end else begin
      search_valid <= {search_valid[STAGES-1:0], pair_last};
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      meas_lag <= '0;
      meas_peak <= '0;
    end else begin
      meas_valid <= search_valid[STAGES] & ~clear;
      if (search_valid[STAGES] && !clear) begin
        meas_lag <= LAG_W'(g_level[LEVELS].index[0]) - LAG_W'(HALF);
        meas_peak <= g_level[LEVELS].count[0];
      end
    end
  end

endmodule
