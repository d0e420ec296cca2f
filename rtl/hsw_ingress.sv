// Ingress of one branch into its elastic buffer.
// The demodulator bits are registered at the west edge, and after a restart or a stop we drop
// words until the first frame start, then write every word at the write pointer through a
// register stage next to port A. Each codeword start pushes a descriptor into an 8-entry FIFO that the read side pops,
// and the codeword end completes the newest entry. We also track the latest frame start (address,
// age, FIFO slot and a current flag) and whether the branch is running. The first descriptor
// written after a stop is marked as following a gap in the buffer.
// The FIFO entries change only on a push, a completion, a status update or a load of the head,
// a few cycles per codeword, so they sit behind a clock gate that opens on those four.
module hsw_ingress
  import hsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              hold,
  input  logic [9:0]        silence,
  input  logic [ADDR_W-1:0] fill_target,
  input  logic              frame_read,

  input  logic [WORD_W-1:0] dm_data,
  input  logic              dm_valid,
  input  logic              dm_frame_start,
  input  logic              dm_cw_start,
  input  logic              dm_cw_end,
  input  logic              dm_cw_pass,
  input  logic [MSE_W-1:0]  dm_cw_mse,

  output logic              a_men,
  output logic              a_wen,
  output logic [ADDR_W-1:0] a_addr,
  output logic [WORD_W-1:0] a_din,

  output logic              write,
  input  logic              pop,
  input  logic              load_head,
  input  logic              overflow,

  output logic              head_valid,
  output logic [ADDR_W-1:0] head_start,
  output logic              head_frame,
  output logic              head_gap,
  output logic              head_status,
  output logic              head_pass,
  output logic [MSE_W-1:0]  head_mse,
  output logic [ADDR_W-1:0] head_last,

  output logic              frame_valid,
  output logic              frame_seen,
  output logic [ADDR_W-1:0] frame_addr,
  output logic [ADDR_W-1:0] frame_age,
  output logic              frame_ripe,
  output logic              frame_fresh,
  output logic              running,
  output logic              codeword_failed
);

  localparam int SLOT_W = $clog2(DESC_DEPTH);
  localparam int INDEX_W = SLOT_W + 1;

  // port registers
  logic [WORD_W-1:0] port_data;
  logic              port_valid;
  logic              port_frame;
  logic              port_cw_start;
  logic              port_cw_end;
  logic              port_pass;
  logic [MSE_W-1:0]  port_mse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
      port_frame <= 1'b0;
      port_cw_start <= 1'b0;
      port_cw_end <= 1'b0;
      port_pass <= 1'b0;
      port_mse <= '0;
    end else begin
      port_data <= dm_data;
      port_valid <= dm_valid;
      port_frame <= dm_frame_start;
      port_cw_start <= dm_cw_start;
      port_cw_end <= dm_cw_end;
      port_pass <= dm_cw_pass;
      port_mse <= dm_cw_mse;
    end
  end

  // frame sync
  logic synced;
  logic accept;
  logic push;

  assign accept = port_valid & ~clear & (synced | port_frame);
  assign write = accept;

  // A frame start without a codeword start is taken as both.
  assign push = accept & (port_cw_start | port_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (clear) begin
      synced <= 1'b0;
    end else if (accept) begin
      synced <= 1'b1;
    end else if (!running) begin
      synced <= 1'b0;
    end
  end

  // write pointer and port A stage
  logic [ADDR_W-1:0] write_ptr;
  logic              write_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      write_en <= 1'b0;
      a_addr <= '0;
      a_din <= '0;
    end else begin
      write_en <= accept;
      a_addr <= write_ptr;
      a_din <= port_data;
      if (clear) begin
        write_ptr <= '0;
      end else if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // The enables drop in the first cycle of a hold, before the clear reaches the stage.
  assign a_men = write_en & ~hold;
  assign a_wen = write_en & ~hold;

  // Gap: words were written since the clear, and the branch stopped after the last of them.
  logic gap_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_due <= 1'b0;
    end else if (clear || accept) begin
      gap_due <= 1'b0;
    end else if (synced && !running) begin
      gap_due <= 1'b1;
    end
  end

  // latest frame start, kept beside its descriptor
  logic [INDEX_W-1:0] frame_index;
  logic               frame_known;
  logic               frame_current;
  logic               frame_overwrite;
  logic               frame_accept;
  logic [INDEX_W-1:0] frame_distance;

  // descriptor FIFO
  logic [DESC_DEPTH-1:0][ADDR_W-1:0] entry_start;
  logic [DESC_DEPTH-1:0]             entry_frame;
  logic [DESC_DEPTH-1:0]             entry_gap;
  logic [DESC_DEPTH-1:0]             entry_status;
  logic [DESC_DEPTH-1:0]             entry_pass;
  logic [DESC_DEPTH-1:0][MSE_W-1:0]  entry_mse;
  logic [DESC_DEPTH-1:0][ADDR_W-1:0] entry_last;

  logic [INDEX_W-1:0] head_index;
  logic [INDEX_W-1:0] tail_index;
  logic [INDEX_W-1:0] entry_count;
  logic               fifo_full;
  logic [SLOT_W-1:0]  tail_slot;
  logic [SLOT_W-1:0]  newest_slot;
  logic               complete;
  logic               status_due;
  logic [SLOT_W-1:0]  status_slot;

  assign entry_count = tail_index - head_index;
  assign fifo_full = entry_count == INDEX_W'(DESC_DEPTH);
  assign tail_slot = tail_index[SLOT_W-1:0];
  assign newest_slot = push ? tail_slot : tail_slot - 1'b1;
  assign complete = accept & port_cw_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
    end else if (clear) begin
      head_index <= '0;
      tail_index <= '0;
    end else begin
      if (push) begin
        tail_index <= tail_index + 1'b1;
      end
      if (load_head) begin
        head_index <= frame_index;
      end else if (pop || (push && fifo_full)) begin
        head_index <= head_index + 1'b1;
      end
    end
  end

  // The status flag follows pass and MSE by one cycle, so the selector's registered MSE compare
  // is already up to date when a codeword first offers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_due <= 1'b0;
      status_slot <= '0;
    end else begin
      status_due <= complete & ~clear;
      status_slot <= newest_slot;
    end
  end

  logic entry_enable;
  logic entry_clk;

  assign entry_enable = push | status_due | complete | load_head;

  hsw_clock_gate u_gate_entry (
    .clk        (clk),
    .enable     (entry_enable),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_start <= '0;
      entry_frame <= '0;
      entry_gap <= '0;
      entry_status <= '0;
      entry_pass <= '0;
      entry_mse <= '0;
      entry_last <= '0;
    end else begin
      if (push) begin
        entry_start[tail_slot] <= write_ptr;
        entry_frame[tail_slot] <= port_frame;
        entry_gap[tail_slot] <= gap_due;
        entry_status[tail_slot] <= 1'b0;
      end
      // The loaded frame start is jumped to, not crossed.
      if (load_head) begin
        entry_gap[frame_index[SLOT_W-1:0]] <= 1'b0;
      end
      if (status_due) begin
        entry_status[status_slot] <= 1'b1;
      end
      if (complete) begin
        entry_pass[newest_slot] <= port_pass;
        entry_mse[newest_slot] <= port_mse;
        entry_last[newest_slot] <= write_ptr;
      end
    end
  end

  assign head_valid = head_index != tail_index;
  assign head_start = entry_start[head_index[SLOT_W-1:0]];
  assign head_frame = entry_frame[head_index[SLOT_W-1:0]];
  assign head_gap = entry_gap[head_index[SLOT_W-1:0]];
  assign head_status = entry_status[head_index[SLOT_W-1:0]];
  assign head_pass = entry_pass[head_index[SLOT_W-1:0]];
  assign head_mse = entry_mse[head_index[SLOT_W-1:0]];
  assign head_last = entry_last[head_index[SLOT_W-1:0]];

  // frame start tracking
  assign frame_accept = accept & port_frame;
  assign frame_distance = tail_index - frame_index;

  // A push into the frame start's slot overwrites its descriptor.
  assign frame_overwrite = push & (frame_distance == INDEX_W'(DESC_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_addr <= '0;
      frame_index <= '0;
      frame_age <= '0;
      frame_known <= 1'b0;
      frame_current <= 1'b0;
    end else if (clear) begin
      frame_addr <= '0;
      frame_index <= '0;
      frame_age <= '0;
      frame_known <= 1'b0;
      frame_current <= 1'b0;
    end else if (frame_accept) begin
      frame_addr <= write_ptr;
      frame_index <= tail_index;
      frame_age <= ADDR_W'(1);
      frame_known <= 1'b1;
      frame_current <= ~overflow;
    end else begin
      if (accept) begin
        frame_age <= frame_age + 1'b1;
      end
      // At 512 words the next write reuses the frame start's address.
      if (frame_overwrite || (accept && (&frame_age))) begin
        frame_known <= 1'b0;
      end
      if (overflow || !running || frame_overwrite || (accept && (&frame_age))) begin
        frame_current <= 1'b0;
      end
    end
  end

  // The latest frame start has just grown to the target age, by the write of the cycle before.
  // Registered, so that the restart does not wait for the age compare.
  logic [ADDR_W-1:0] age_before_target;
  logic              ripe_next;

  assign age_before_target = fill_target - 1'b1;
  assign ripe_next = frame_accept ? (fill_target == ADDR_W'(1)) : (accept & (frame_age == age_before_target));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ripe <= 1'b0;
    end else if (clear) begin
      frame_ripe <= 1'b0;
    end else begin
      frame_ripe <= ripe_next;
    end
  end

  // A frame start stays fresh until the read side reads one of either branch. The restart takes
  // only a fresh one, because the selected branch may have sent the frame of an older one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fresh <= 1'b0;
    end else if (clear) begin
      frame_fresh <= 1'b0;
    end else if (frame_accept) begin
      frame_fresh <= 1'b1;
    end else if (frame_read) begin
      frame_fresh <= 1'b0;
    end
  end

  // The coarse step needs a current frame start. The restart only needs the latest frame start
  // to be in the buffer, so a lost branch whose full buffer overflows at every word can restart.
  assign frame_valid = frame_current & ~frame_overwrite;
  assign frame_seen = frame_known & ~frame_overwrite;

  // running detection
  logic [9:0] silent_count;
  logic [9:0] silent_next;

  assign silent_next = (&silent_count) ? silent_count : silent_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silent_count <= '1;
      running <= 1'b0;
    end else if (clear) begin
      silent_count <= '1;
      running <= 1'b0;
    end else if (port_valid) begin
      silent_count <= '0;
      running <= 1'b1;
    end else begin
      silent_count <= silent_next;
      running <= running & (silent_next < silence);
    end
  end

  assign codeword_failed = complete & ~port_pass;

endmodule
