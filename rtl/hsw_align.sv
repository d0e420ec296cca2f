// Read side of both buffers: read pointers, fill levels and the lock state of the other branch.
// In every cycle the read side advances or holds, and each pointer is updated in that same cycle
// by an overflow push, a read, a skip or repeat slip, a coarse step to the latest frame start or
// a restart load. At each frame start that the selected branch reads we apply the last measurement
// to the other branch: lock, coarse step, slip, then alignment.
module hsw_align
  import hsw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         hold,

  input  logic [ADDR_W-1:0]            fill_target,
  input  logic                         coarse_en,
  input  logic [PEAK_W-1:0]            peak_min,

  input  logic [1:0]                   write,
  input  logic [1:0]                   head_valid,
  input  logic [1:0][ADDR_W-1:0]       head_start,
  input  logic [1:0]                   head_frame,
  input  logic [1:0]                   head_gap,
  input  logic [1:0]                   frame_valid,
  input  logic [1:0][ADDR_W-1:0]       frame_addr,
  input  logic [1:0][ADDR_W-1:0]       frame_age,
  input  logic [1:0]                   running,

  input  logic                         selected,
  input  logic                         selected_next,
  input  logic                         restart_wait,
  input  logic                         in_codeword,
  input  logic                         restart,
  input  logic                         restart_branch,

  input  logic                         meas_valid,
  input  logic signed [LAG_W-1:0]      meas_lag,
  input  logic [PEAK_W-1:0]            meas_peak,
  input  logic                         span_kept,
  input  logic [$clog2(LAGS/2)-1:0]     main_before,

  output logic                         advance,
  output logic [1:0]                   at_start,
  output logic                         frame_read,
  output logic [1:0][ADDR_W-1:0]       read_ptr,
  output logic [1:0]                   pop,
  output logic [1:0]                   load_head,
  output logic [1:0]                   overflow,

  output logic [1:0]                   b_men,
  output logic [1:0][ADDR_W-1:0]       b_addr,

  output logic                         locked,
  output logic                         aligned,
  output logic signed [LAG_W-1:0]      lag_error,
  output logic                         corr_clear
);

  localparam logic signed [LAG_W-1:0] LAG_ZERO = '0;
  localparam logic signed [LAG_W-1:0] LAG_ONE = LAG_W'(1);
  localparam logic signed [LAG_W-1:0] LAG_MINUS_ONE = '1;

  logic [1:0][ADDR_W-1:0] fill;
  logic [1:0]             above;
  logic [1:0]             has_one;
  logic [1:0]             has_two;
  logic [1:0]             full;
  logic [1:0]             read_en;

  // measurement waiting for the next frame start
  logic meas_pending;
  logic meas_peak_ok;
  logic meas_zero;
  logic meas_small;
  logic meas_positive;
  logic meas_block;
  logic signed [LAG_W-1:0] meas_step;

  // pacing
  logic other;

  assign other = ~selected;
  assign advance = ~restart_wait & (above[selected]
                                  | (aligned & above[other])
                                  | (~running[selected] & in_codeword));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      at_start[b] = head_valid[b] & (head_start[b] == read_ptr[b]);
    end
  end

  // A pointer at a descriptor that follows a gap in its buffer is about to cross the gap.
  logic [1:0] gap_at;

  assign gap_at = at_start & head_gap;

  // frame start steps
  logic other_next;
  logic lock_ok;
  logic coarse;
  logic slip;
  logic skip;

  assign other_next = ~selected_next;
  assign frame_read = advance & at_start[selected_next] & head_frame[selected_next];
  assign lock_ok = meas_pending & meas_peak_ok & running[other_next] & ~(|gap_at);
  assign coarse = frame_read & ~lock_ok & coarse_en & frame_valid[other_next] & ~overflow[other_next];
  assign slip = frame_read & lock_ok & ~meas_zero;

  // A positive lag means diversity trails: diversity skips or main repeats.
  assign skip = slip & (other_next ? meas_positive : ~meas_positive);

  // pointer update
  logic [1:0]             load_restart;
  logic [1:0]             load_coarse;
  logic [1:0]             repeat_word;
  logic [1:0]             step_two;
  logic [1:0]             step_one;
  logic [1:0]             push;
  logic [1:0]             stored;
  logic [1:0][ADDR_W-1:0] ptr_next;
  logic [1:0][ADDR_W-1:0] fill_next;
  logic [1:0]             above_next;
  logic [1:0]             read_next;
  logic [1:0][ADDR_W-1:0] addr_next;
  logic [1:0][ADDR_W:0]   fill_excess;
  logic [1:0][ADDR_W:0]   age_excess;

  // A word that arrives at a full buffer counts as an overflow even when a load or a read comes
  // in the same cycle. Without a load it pushes the pointer past the oldest word first, and a read
  // then takes the word after it; the fill stays as it was less what the read takes.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      overflow[b] = full[b] & write[b];
      load_restart[b] = restart & (restart_branch == 1'(b));
      load_coarse[b] = coarse & (other_next == 1'(b));
      repeat_word[b] = slip & ~skip & (other_next == 1'(b));
      step_two[b] = advance & skip & (other_next == 1'(b)) & has_two[b];
      step_one[b] = advance & ~load_coarse[b] & ~repeat_word[b] & ~step_two[b] & has_one[b];
      push[b] = overflow[b] & ~load_restart[b] & ~load_coarse[b];
      stored[b] = write[b] & ~push[b];

      // Compare terms come from registered fill and target only, so the flag for the next cycle
      // is a choice among them rather than a compare behind the pointer mux.
      fill_excess[b] = {1'b0, fill[b]} - {1'b0, fill_target};
      age_excess[b] = {1'b0, frame_age[b]} - {1'b0, fill_target};

      read_next[b] = load_coarse[b] | step_one[b] | step_two[b] | (advance & repeat_word[b] & has_one[b]);
      addr_next[b] = push[b] ? read_ptr[b] + 1'b1 : read_ptr[b];

      if (load_restart[b]) begin
        ptr_next[b] = frame_addr[b];
        fill_next[b] = frame_age[b] + ADDR_W'(write[b]);
        above_next[b] = write[b] ? !age_excess[b][ADDR_W] : (!age_excess[b][ADDR_W] && age_excess[b] != '0);
        addr_next[b] = frame_addr[b];
      end else if (load_coarse[b]) begin
        ptr_next[b] = frame_addr[b] + 1'b1;
        fill_next[b] = frame_age[b] + ADDR_W'(write[b]) - 1'b1;
        above_next[b] = write[b] ? (!age_excess[b][ADDR_W] && age_excess[b] != '0)
                                 : (!age_excess[b][ADDR_W] && age_excess[b][ADDR_W-1:1] != '0);
        addr_next[b] = frame_addr[b];
      end else if (step_two[b]) begin
        ptr_next[b] = read_ptr[b] + (push[b] ? ADDR_W'(3) : ADDR_W'(2));
        fill_next[b] = fill[b] + ADDR_W'(stored[b]) - ADDR_W'(2);
        above_next[b] = stored[b] ? (!fill_excess[b][ADDR_W] && fill_excess[b][ADDR_W-1:1] != '0)
                                  : (!fill_excess[b][ADDR_W] && (fill_excess[b][ADDR_W-1:2] != '0 || &fill_excess[b][1:0]));
      end else if (step_one[b]) begin
        ptr_next[b] = read_ptr[b] + (push[b] ? ADDR_W'(2) : ADDR_W'(1));
        fill_next[b] = fill[b] + ADDR_W'(stored[b]) - 1'b1;
        above_next[b] = stored[b] ? (!fill_excess[b][ADDR_W] && fill_excess[b] != '0)
                                  : (!fill_excess[b][ADDR_W] && fill_excess[b][ADDR_W-1:1] != '0);
      end else begin
        ptr_next[b] = read_ptr[b] + ADDR_W'(push[b]);
        fill_next[b] = fill[b] + ADDR_W'(stored[b]);
        above_next[b] = stored[b] ? !fill_excess[b][ADDR_W] : (!fill_excess[b][ADDR_W] && fill_excess[b] != '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      fill <= '0;
      above <= '0;
      has_one <= '0;
      has_two <= '0;
      full <= '0;
      read_en <= '0;
      b_addr <= '0;
    end else if (clear) begin
      read_ptr <= '0;
      fill <= '0;
      above <= '0;
      has_one <= '0;
      has_two <= '0;
      full <= '0;
      read_en <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_ptr[b] <= ptr_next[b];
        fill[b] <= fill_next[b];
        above[b] <= above_next[b];
        has_one[b] <= fill_next[b] != '0;
        has_two[b] <= fill_next[b][ADDR_W-1:1] != '0;
        full[b] <= &fill_next[b];
        read_en[b] <= read_next[b];
        b_addr[b] <= addr_next[b];
      end
    end
  end

  assign b_men = read_en & {2{~hold}};
  assign load_head = load_restart | load_coarse;

  // A descriptor leaves at the edge at which the pointer moves past its start, so the next one is
  // the head when the pointer reaches it, even after a one-word fragment. The head's offsets come
  // from registered values and the pointer's moves select among them, so the pop adds an and-or
  // behind the select terms and stays off the pointer. A head already behind the pointer (the
  // frame start after a coarse step) leaves in the cycle after. A load takes priority in the FIFO.
  logic [1:0][ADDR_W-1:0] head_offset;
  logic [1:0]             head_passed;
  logic [1:0]             head_next;
  logic [1:0]             head_after_next;
  logic [1:0]             move_one;
  logic [1:0]             move_two;
  logic [1:0]             move_three;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_offset[b] = head_start[b] - read_ptr[b];
      head_passed[b] = head_offset[b] >= fill[b];
      head_next[b] = head_offset[b] == ADDR_W'(1);
      head_after_next[b] = head_offset[b] == ADDR_W'(2);

      // A head at the pointer means that the buffer holds a word, so any advance but a repeat moves.
      move_one[b] = push[b] | (advance & ~repeat_word[b]);
      move_two[b] = step_two[b] | (step_one[b] & push[b]);
      move_three[b] = step_two[b] & push[b];

      pop[b] = head_valid[b]
             & (head_passed[b]
               | (at_start[b] & move_one[b])
               | (head_next[b] & move_two[b])
               | (head_after_next[b] & move_three[b]));
    end
  end

  // The descriptor that follows a gap leaves when the pointer crosses the gap. A load clears
  // the mark of the descriptor that it loads, so a coarse step or a restart crosses nothing.
  logic [1:0] gap_crossed;

  assign gap_crossed = pop & head_gap & ~load_head;

  // lock state
  logic lose;

  // A crossing of either branch takes the lock away: the lock describes the two streams before the
  // gap, and one of them no longer follows on.
  assign lose = ~running[other_next] | overflow[other_next] | (|gap_crossed);

  // The lag error is kept for the status only: step 1 takes it afresh from each measurement,
  // so between frame starts we only need whether it is 0, which is the aligned flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      aligned <= 1'b0;
      lag_error <= '0;
    end else if (clear) begin
      locked <= 1'b0;
      aligned <= 1'b0;
      lag_error <= '0;
    end else if (restart) begin
      locked <= 1'b0;
      aligned <= 1'b0;
    end else if (frame_read) begin
      locked <= lock_ok & ~overflow[other_next] & ~(|gap_crossed);
      aligned <= lock_ok & meas_small & ~overflow[other_next] & ~(|gap_crossed);
      if (lock_ok) begin
        lag_error <= meas_step;
      end
    end else if (lose) begin
      locked <= 1'b0;
      aligned <= 1'b0;
    end
  end

  // measurement
  assign meas_block = clear | restart | corr_clear;

  // Clean window (lock rule). Both branches delivered the whole span, and a positive lag reaches
  // no further back than main's delivered words before the frame start.
  logic meas_clean;

  assign meas_clean = span_kept & (meas_lag <= $signed({2'b00, main_before}));

  // Outage (lock rule). A measurement is void if, from the frame start that opens its window to
  // the cycle before the one that applies it, the other branch stops or overflows, or either
  // branch crosses a gap in its buffer. A selected branch that stops and returns is no outage
  // until its gap is crossed, so frame starts read before the gap still apply measurements.
  logic outage;
  logic outage_now;

  assign outage_now = lose;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outage <= 1'b0;
    end else if (clear || restart) begin
      outage <= 1'b0;
    end else if (frame_read) begin
      outage <= outage_now;
    end else begin
      outage <= outage | outage_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_pending <= 1'b0;
      meas_peak_ok <= 1'b0;
      meas_zero <= 1'b0;
      meas_small <= 1'b0;
      meas_positive <= 1'b0;
      meas_step <= '0;
    end else if (meas_valid && !meas_block) begin
      meas_pending <= 1'b1;
      // peak, clean window and no outage (lock rule)
      meas_peak_ok <= (meas_peak >= peak_min) & meas_clean & ~outage & ~outage_now;
      meas_zero <= meas_lag == LAG_ZERO;
      meas_small <= (meas_lag >= LAG_MINUS_ONE) && (meas_lag <= LAG_ONE);
      meas_positive <= meas_lag > LAG_ZERO;
      if (meas_lag > LAG_ZERO) begin
        meas_step <= meas_lag - LAG_ONE;
      end else if (meas_lag < LAG_ZERO) begin
        meas_step <= meas_lag + LAG_ONE;
      end else begin
        meas_step <= LAG_ZERO;
      end
    end else begin
      if (frame_read || clear || restart) begin
        meas_pending <= 1'b0;
      end
      // an outage while the measurement waits (lock rule)
      if (outage_now) begin
        meas_peak_ok <= 1'b0;
      end
    end
  end

  // The correlator restarts with the datapath and after a restart load, so no window that
  // straddles a pointer jump is applied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_clear <= 1'b0;
    end else begin
      corr_clear <= clear | restart;
    end
  end

  // invariants
  for (genvar b = 0; b < 2; b++) begin : g_check
    logic [ADDR_W:0] fill_wide;

    assign fill_wide = {1'b0, fill[b]} + (ADDR_W+1)'(stored[b])
                     - (ADDR_W+1)'(step_one[b]) - (ADDR_W+1)'({step_two[b], 1'b0});

    a_fill_in_range : assert property (@(posedge clk) disable iff (!rst_n)
      clear || load_head[b] || !fill_wide[ADDR_W]);

    a_read_holds_word : assert property (@(posedge clk) disable iff (!rst_n)
      !read_next[b] || load_coarse[b] || has_one[b]);
  end

  a_selected_never_slips : assert property (@(posedge clk) disable iff (!rst_n)
    clear || restart || selected_next != selected
    || (!step_two[selected] && !load_coarse[selected] && !repeat_word[selected]));

  a_selected_reads_codeword : assert property (@(posedge clk) disable iff (!rst_n)
    clear || !advance || !in_codeword || step_one[selected]);

  a_aligned_means_zero_error : assert property (@(posedge clk) disable iff (!rst_n)
    !aligned || (locked && lag_error == LAG_ZERO));

endmodule
