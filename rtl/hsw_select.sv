// Codeword selection between the two branches.
// When the output is idle and the read side advances onto a codeword start, we take the selected
// branch's codeword or the other branch's, by clean first and then MSE with hysteresis, and the
// output stays inside that codeword up to its last word. A descriptor that follows a gap in its
// buffer is offered only by the selected branch, and only when the other is not aligned. When the
// selected branch has stopped and no aligned branch paces the read side, the restart rule takes
// the first branch whose latest frame start grows to exactly T words, loaded at that frame start.
module hsw_select
  import hsw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic [MSE_W-1:0]       hysteresis,

  input  logic                   advance,
  input  logic [1:0]             at_start,
  input  logic [1:0][ADDR_W-1:0] read_ptr,
  input  logic                   aligned,
  input  logic [1:0]             running,

  input  logic [1:0]             head_status,
  input  logic [1:0]             head_pass,
  input  logic [1:0]             head_frame,
  input  logic [1:0]             head_gap,
  input  logic [1:0][MSE_W-1:0]  head_mse,
  input  logic [1:0][ADDR_W-1:0] head_last,
  input  logic [1:0]             frame_seen,
  input  logic [1:0]             frame_ripe,
  input  logic [1:0]             frame_fresh,

  output logic                   selected,
  output logic                   selected_next,
  output logic                   restart_wait,
  output logic                   in_codeword,
  output logic                   restart,
  output logic                   restart_branch,
  output logic                   codeword_read,

  output logic                   send,
  output logic                   codeword_start,
  output logic                   send_pass,
  output logic                   send_frame,
  output logic                   switched
);

  // MSE compare, registered: better[b] means branch b beats the other by the hysteresis
  logic [1:0] better;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      better <= '0;
    end else begin
      better[0] <= ({1'b0, head_mse[0]} + {1'b0, hysteresis}) < {1'b0, head_mse[1]};
      better[1] <= ({1'b0, head_mse[1]} + {1'b0, hysteresis}) < {1'b0, head_mse[0]};
    end
  end

  // codeword decision
  logic other;
  logic offer_selected;
  logic offer_other;
  logic prefer_other;
  logic decide;
  logic take;
  logic swap;

  assign other = ~selected;
  assign offer_selected = at_start[selected] & head_status[selected] & (~head_gap[selected] | ~aligned);
  assign offer_other = at_start[other] & head_status[other] & ~head_gap[other] & aligned;
  assign prefer_other = (head_pass[other] & ~head_pass[selected])
                      | ((head_pass[other] == head_pass[selected]) & better[other]);
  assign decide = advance & ~in_codeword;
  assign take = decide & (offer_selected | offer_other);
  assign swap = decide & offer_other & (~offer_selected | prefer_other);

  // restart
  logic [1:0] restart_ready;
  logic       restart_selected;
  logic       restart_other;
  logic       lost;
  logic       waiting;

  // A frame start qualifies only in the cycle in which a write has made it T words old, and only
  // if no frame start was read since it was written. An age that stopped at T because its branch
  // stopped writing, or the start of a frame that the selected branch read, was already sent.
  assign restart_ready = frame_seen & frame_ripe & frame_fresh;

  assign restart_selected = restart_ready[selected];
  assign restart_other = restart_ready[other];

  // The wait starts in the first cycle in which the selected branch has stopped, the output is
  // idle and the other branch cannot pace the read side. A pacing branch that pauses for a cycle
  // between codewords does not count, because it stays aligned.
  assign lost = ~advance & ~in_codeword & ~running[selected] & ~aligned;
  assign waiting = restart_wait | lost;

  // While the slice waits for a restart the output is idle and the read side holds, so the
  // restart never meets a read.
  assign restart = waiting & (restart_selected | restart_other);

  // When both qualify in one cycle we keep the selected branch.
  assign restart_branch = restart_selected ? selected : other;

  assign selected_next = restart ? restart_branch : (swap ? other : selected);

  // selection state
  logic [ADDR_W-1:0] last_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      restart_wait <= 1'b1;
      in_codeword <= 1'b0;
      last_addr <= '0;
      codeword_read <= 1'b0;
    end else if (clear) begin
      selected <= 1'b0;
      restart_wait <= 1'b1;
      in_codeword <= 1'b0;
      last_addr <= '0;
      codeword_read <= 1'b0;
    end else begin
      selected <= selected_next;

      if (restart) begin
        restart_wait <= 1'b0;
      end else if (lost) begin
        restart_wait <= 1'b1;
      end

      if (take) begin
        in_codeword <= read_ptr[selected_next] != head_last[selected_next];
        last_addr <= head_last[selected_next];
      end else if (in_codeword && advance && read_ptr[selected] == last_addr) begin
        in_codeword <= 1'b0;
      end

      if (restart) begin
        codeword_read <= 1'b0;
      end else if (take) begin
        codeword_read <= 1'b1;
      end
    end
  end

  // word of this advance for the egress
  assign send = advance & (in_codeword | take);
  assign codeword_start = take;
  assign send_pass = head_pass[selected_next];
  assign send_frame = take & head_frame[selected_next];
  assign switched = ~clear & (selected_next != selected);

  a_restart_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !restart || (!in_codeword && !take));

  a_switch_only_to_aligned : assert property (@(posedge clk) disable iff (!rst_n)
    clear || !swap || aligned);

endmodule
