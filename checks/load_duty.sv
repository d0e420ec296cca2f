// Load duty of every register group in the slices and the top, bound into the bench

// A group reaches its counter zero-extended to the widest group's size, since a parameter cannot
// take the width of a hierarchical name.
`define DUTY_MAX_BITS 1024

module hsw_duty_count #(
  parameter string NAME = "",
  parameter string CLOCK = "clk",
  parameter string TERM = "-"
) (
  input logic                      clk,
  input logic [`DUTY_MAX_BITS-1:0] value,
  input int                        bits,
  input logic                      load
);

  logic [`DUTY_MAX_BITS-1:0] last;
  logic                      load_last;
  longint                    cycles;
  longint                    changed;
  longint                    loads;

  // The change seen at an edge was loaded at the edge before, so the load term is compared one
  // edge late and changed can never exceed it.
  always @(posedge clk) begin
    if (hsw_tb.dut.u_load_duty.counting) begin
      cycles++;
      if (value !== last)
        changed++;
      if (load_last)
        loads++;
    end
    last <= value;
    load_last <= load;
  end

  function automatic string scope();
    string path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] inside {["0":"3"]})
        return path.substr(i, i + 7);
    return "top";
  endfunction

  initial
    #1 if (bits > `DUTY_MAX_BITS)
      hsw_tb.fail($sformatf("load duty: %s has %0d bits, more than the counter takes", NAME, bits));

  final
    $display("LOAD DUTY %s %s clock=%s bits=%0d cycles=%0d changed=%0d load_term=%s term=%s", scope(), NAME,
             CLOCK, bits, cycles, changed, TERM == "-" ? "-" : $sformatf("%0d", loads), TERM);

endmodule

// A group without a load condition
`define DUTY_GROUP(label, name, clock, val) \
  hsw_duty_count #(.NAME(name), .CLOCK(`"clock`")) label ( \
    .clk(clock), .value(`DUTY_MAX_BITS'(val)), .bits($bits(val)), .load(1'b0));

// A group with its load condition, which is spelled for the table without spaces
`define DUTY_LOAD(label, name, clock, val, term, spelled) \
  hsw_duty_count #(.NAME(name), .CLOCK(`"clock`"), .TERM(spelled)) label ( \
    .clk(clock), .value(`DUTY_MAX_BITS'(val)), .bits($bits(val)), .load(term));

module hsw_slice_duty (
  input logic clk
);

  // reset
  `DUTY_GROUP(g_reset_sync, "u_reset_sync.stage", clk, {u_reset_sync.stage1, u_reset_sync.stage2})

  // ingress, both branches
  `DUTY_GROUP(g_main_port, "u_ingress_main.port", clk,
    {u_ingress_main.port_data, u_ingress_main.port_valid, u_ingress_main.port_frame, u_ingress_main.port_cw_start,
     u_ingress_main.port_cw_end, u_ingress_main.port_pass, u_ingress_main.port_mse})
  `DUTY_LOAD(g_main_synced, "u_ingress_main.synced", clk, u_ingress_main.synced,
    u_ingress_main.clear | u_ingress_main.accept | ~u_ingress_main.running, "clear|accept|~running")
  `DUTY_GROUP(g_main_write, "u_ingress_main.write_ptr", clk,
    {u_ingress_main.write_ptr, u_ingress_main.write_en, u_ingress_main.a_addr, u_ingress_main.a_din})
  `DUTY_LOAD(g_main_index, "u_ingress_main.head_tail_index", clk,
    {u_ingress_main.head_index, u_ingress_main.tail_index},
    u_ingress_main.clear | u_ingress_main.push | u_ingress_main.load_head | u_ingress_main.pop,
    "clear|push|load_head|pop")
  `DUTY_GROUP(g_main_status, "u_ingress_main.status_due", clk, {u_ingress_main.status_due, u_ingress_main.status_slot})
  `DUTY_LOAD(g_main_entry, "u_ingress_main.entry", clk,
    {u_ingress_main.entry_start, u_ingress_main.entry_frame, u_ingress_main.entry_status, u_ingress_main.entry_pass,
     u_ingress_main.entry_mse, u_ingress_main.entry_last},
    u_ingress_main.push | u_ingress_main.status_due | u_ingress_main.complete, "push|status_due|complete")
  `DUTY_LOAD(g_main_frame, "u_ingress_main.frame", clk,
    {u_ingress_main.frame_addr, u_ingress_main.frame_index, u_ingress_main.frame_age, u_ingress_main.frame_known,
     u_ingress_main.frame_current},
    u_ingress_main.clear | u_ingress_main.accept | u_ingress_main.frame_overwrite | u_ingress_main.overflow
      | ~u_ingress_main.running,
    "clear|accept|frame_overwrite|overflow|~running")
  `DUTY_GROUP(g_main_silent, "u_ingress_main.silent_count", clk, {u_ingress_main.silent_count, u_ingress_main.running})

  `DUTY_GROUP(g_div_port, "u_ingress_div.port", clk,
    {u_ingress_div.port_data, u_ingress_div.port_valid, u_ingress_div.port_frame, u_ingress_div.port_cw_start,
     u_ingress_div.port_cw_end, u_ingress_div.port_pass, u_ingress_div.port_mse})
  `DUTY_LOAD(g_div_synced, "u_ingress_div.synced", clk, u_ingress_div.synced,
    u_ingress_div.clear | u_ingress_div.accept | ~u_ingress_div.running, "clear|accept|~running")
  `DUTY_GROUP(g_div_write, "u_ingress_div.write_ptr", clk,
    {u_ingress_div.write_ptr, u_ingress_div.write_en, u_ingress_div.a_addr, u_ingress_div.a_din})
  `DUTY_LOAD(g_div_index, "u_ingress_div.head_tail_index", clk,
    {u_ingress_div.head_index, u_ingress_div.tail_index},
    u_ingress_div.clear | u_ingress_div.push | u_ingress_div.load_head | u_ingress_div.pop,
    "clear|push|load_head|pop")
  `DUTY_GROUP(g_div_status, "u_ingress_div.status_due", clk, {u_ingress_div.status_due, u_ingress_div.status_slot})
  `DUTY_LOAD(g_div_entry, "u_ingress_div.entry", clk,
    {u_ingress_div.entry_start, u_ingress_div.entry_frame, u_ingress_div.entry_status, u_ingress_div.entry_pass,
     u_ingress_div.entry_mse, u_ingress_div.entry_last},
    u_ingress_div.push | u_ingress_div.status_due | u_ingress_div.complete, "push|status_due|complete")
  `DUTY_LOAD(g_div_frame, "u_ingress_div.frame", clk,
    {u_ingress_div.frame_addr, u_ingress_div.frame_index, u_ingress_div.frame_age, u_ingress_div.frame_known,
     u_ingress_div.frame_current},
    u_ingress_div.clear | u_ingress_div.accept | u_ingress_div.frame_overwrite | u_ingress_div.overflow
      | ~u_ingress_div.running,
    "clear|accept|frame_overwrite|overflow|~running")
  `DUTY_GROUP(g_div_silent, "u_ingress_div.silent_count", clk, {u_ingress_div.silent_count, u_ingress_div.running})

  // read side and selection
  `DUTY_GROUP(g_align_pointer, "u_align.read_ptr", clk,
    {u_align.read_ptr, u_align.fill, u_align.above, u_align.has_one, u_align.has_two, u_align.full, u_align.read_en,
     u_align.b_addr})
  `DUTY_LOAD(g_align_lock, "u_align.locked", clk, {u_align.locked, u_align.aligned, u_align.lag_error},
    u_align.clear | u_align.restart | u_align.frame_read | u_align.lose, "clear|restart|frame_read|lose")
  `DUTY_LOAD(g_align_meas, "u_align.meas", clk,
    {u_align.meas_pending, u_align.meas_peak_ok, u_align.meas_zero, u_align.meas_small, u_align.meas_positive,
     u_align.meas_step},
    (u_align.meas_valid & ~u_align.meas_block) | u_align.frame_read | u_align.clear | u_align.restart,
    "(meas_valid&~meas_block)|frame_read|clear|restart")
  `DUTY_GROUP(g_align_corr_clear, "u_align.corr_clear", clk, u_align.corr_clear)
  `DUTY_GROUP(g_select_better, "u_select.better", clk, u_select.better)
  `DUTY_GROUP(g_select_state, "u_select.selected", clk,
    {u_select.selected, u_select.restart_wait, u_select.in_codeword, u_select.last_addr, u_select.codeword_read})

  // egress
  `DUTY_GROUP(g_egress_slot, "u_egress.slot", clk, {u_egress.slot_pointer, u_egress.slot_access, u_egress.slot_capture})
  `DUTY_GROUP(g_egress_capture, "u_egress.capture", clk, {u_egress.capture_main, u_egress.capture_div})
  `DUTY_GROUP(g_egress_read, "u_egress.read_seen", clk, {u_egress.read_access, u_egress.read_capture, u_egress.read_seen})
  `DUTY_GROUP(g_egress_pick, "u_egress.pick", clk,
    {u_egress.pick_data, u_egress.pick_send, u_egress.pick_start, u_egress.pick_branch, u_egress.pick_pass,
     u_egress.pick_frame})
  `DUTY_GROUP(g_egress_fr, "u_egress.fr", clk,
    {u_egress.fr_data, u_egress.fr_valid, u_egress.fr_frame_start, u_egress.fr_cw_start, u_egress.fr_cw_pass,
     u_egress.fr_branch})

  // BIST collar
  `DUTY_GROUP(g_collar_command, "u_bist_collar.command", clk,
    {u_bist_collar.hold, u_bist_collar.en_q, u_bist_collar.a_men_q, u_bist_collar.b_men_q, u_bist_collar.macro_a_wen,
     u_bist_collar.macro_a_ren, u_bist_collar.macro_b_wen, u_bist_collar.macro_b_ren, u_bist_collar.macro_addr,
     u_bist_collar.data_q, u_bist_collar.clear_q})
  `DUTY_GROUP(g_collar_pipe, "u_bist_collar.read_pipe", clk,
    {u_bist_collar.read_a_pipe, u_bist_collar.read_b_pipe, u_bist_collar.expect_pipe})
  `DUTY_GROUP(g_collar_capture, "u_bist_collar.capture", clk,
    {u_bist_collar.main_a_capture, u_bist_collar.main_b_capture, u_bist_collar.div_a_capture,
     u_bist_collar.div_b_capture})
  `DUTY_GROUP(g_collar_fail, "u_bist_collar.bist_fail", clk, u_bist_collar.bist_fail)

  // configuration and status
  `DUTY_GROUP(g_regs_bus, "u_regs.bus", clk, {u_regs.bus_sel, u_regs.bus_wr, u_regs.bus_addr, u_regs.bus_data})
  `DUTY_LOAD(g_regs_pending, "u_regs.pending", clk,
    {u_regs.pending_coarse, u_regs.pending_fill, u_regs.pending_peak, u_regs.pending_hysteresis,
     u_regs.pending_silence, u_regs.run},
    u_regs.bus_sel & u_regs.bus_wr, "bus_sel&bus_wr")
  `DUTY_LOAD(g_regs_active, "u_regs.active", clk,
    {u_regs.coarse_en, u_regs.fill_target, u_regs.peak_min, u_regs.hysteresis, u_regs.silence},
    u_regs.apply, "apply")
  `DUTY_GROUP(g_regs_status, "u_regs.status", clk,
    {u_regs.st_selected, u_regs.st_locked, u_regs.st_aligned, u_regs.st_running, u_regs.st_lag, u_regs.st_peak,
     u_regs.st_ready, u_regs.ev_err_main, u_regs.ev_err_div, u_regs.ev_err_out, u_regs.ev_switch})

  // correlator
  `DUTY_LOAD(g_corr_main_line, "u_corr.main_line", clk, u_corr.main_line, u_corr.clear | u_corr.shift, "clear|shift")
  `DUTY_LOAD(g_corr_start_line, "u_corr.start_line", clk, u_corr.start_line, u_corr.clear | u_corr.shift,
    "clear|shift")
  `DUTY_LOAD(g_corr_div_line, "u_corr.div_line", clk, u_corr.div_line, u_corr.shift, "shift")
  `DUTY_LOAD(g_corr_div_copy, "u_corr.div_copy", clk, u_corr.div_copy, u_corr.shift, "shift")
  `DUTY_LOAD(g_corr_window, "u_corr.window", clk, {u_corr.running, u_corr.position},
    u_corr.clear | (u_corr.shift & u_corr.in_window), "clear|(shift&in_window)")
  `DUTY_GROUP(g_corr_pair, "u_corr.pair_flags", clk, {u_corr.group_add, u_corr.group_first, u_corr.pair_last})
  `DUTY_GROUP(g_corr_total, "u_corr.total", clk, u_corr.total)
  `DUTY_GROUP(g_corr_level2, "u_corr.level2_count_q", clk,
    {u_corr.g_level[2].g_merge.g_stage.count_q, u_corr.g_level[2].g_merge.g_stage.low_q})
  `DUTY_GROUP(g_corr_level4, "u_corr.level4_count_q", clk,
    {u_corr.g_level[4].g_merge.g_stage.count_q, u_corr.g_level[4].g_merge.g_stage.low_q})
  `DUTY_GROUP(g_corr_search_valid, "u_corr.search_valid", clk, u_corr.search_valid)
  `DUTY_GROUP(g_corr_meas_valid, "u_corr.meas_valid", clk, u_corr.meas_valid)
  `DUTY_LOAD(g_corr_result, "u_corr.meas_lag_peak", clk, {u_corr.meas_lag, u_corr.meas_peak},
    u_corr.search_valid[$high(u_corr.search_valid)] & ~u_corr.clear, "search_valid[last]&~clear")

  // Correlator shifts per frame. A frame runs from one shifted frame start to the next, so only
  // whole frames inside the window count. The main branch's written frames give the length as sent.
  logic   frame_shift;
  logic   window_shift;
  bit     frame_open;
  longint frames;
  longint frame_cycles;
  longint shifts;
  longint window_shifts;
  longint frame_words;
  longint frame_window;
  longint frame_length;
  longint words_min;
  longint words_max;
  bit     written_open;
  longint written_frames;
  longint written_words;
  longint written_length;

  assign frame_shift = u_corr.shift & u_corr.frame_start;
  assign window_shift = u_corr.shift & (u_corr.frame_start | (|u_corr.start_line) | u_corr.running);

  always @(posedge clk) begin
    if (hsw_tb.dut.u_load_duty.counting && frame_shift) begin
      if (frame_open) begin
        frames++;
        frame_cycles += frame_length;
        shifts += frame_words;
        window_shifts += frame_window;
        if (frames == 1 || frame_words < words_min)
          words_min = frame_words;
        if (frame_words > words_max)
          words_max = frame_words;
      end
      frame_open = 1;
      frame_words = 0;
      frame_window = 0;
      frame_length = 0;
    end
    if (frame_open) begin
      frame_length++;
      frame_words += longint'(u_corr.shift);
      frame_window += longint'(window_shift);
    end

    if (hsw_tb.dut.u_load_duty.counting && u_ingress_main.frame_accept) begin
      if (written_open) begin
        written_frames++;
        written_words += written_length;
      end
      written_open = 1;
      written_length = 0;
    end
    if (written_open)
      written_length += longint'(u_ingress_main.accept);
  end

  string scope;

  initial begin
    scope = $sformatf("%m");
    for (int i = 0; i + 8 <= scope.len(); i++)
      if (scope.substr(i, i + 6) == "u_slice" && scope[i + 7] inside {["0":"3"]})
        scope = scope.substr(i, i + 7);
  end

  final
    $display("LOAD DUTY FRAME %s u_corr %s %s", scope,
             $sformatf("frames=%0d cycles=%0d shifts=%0d words_min=%0d words_max=%0d", frames, frame_cycles, shifts,
                       words_min, words_max),
             $sformatf("window_shifts=%0d written_frames=%0d written_words=%0d", window_shifts, written_frames,
                       written_words));

endmodule

module hsw_top_duty (
  input logic       clk,
  input logic       pclk,
  input logic       tck,
  input logic       raw_clk,
  input logic       raw_pclk,
  input logic [3:0] fr_valid
);

  // The window opens at the first clk edge after every slice has sent a word, which is where the
  // bench's steady state starts, and stays open to the end of the run.
  logic   counting = 1'b0;
  logic   [3:0] sent = '0;
  longint window_from_ns;
  longint clk_cycles;

  always @(posedge raw_clk) begin
    sent <= sent | fr_valid;
    if (&sent && !counting) begin
      counting <= 1'b1;
      window_from_ns = longint'($realtime);
    end
    if (counting)
      clk_cycles++;
  end

  final
    $display("LOAD DUTY WINDOW from_ns=%0d to_ns=%0d clk_cycles=%0d", window_from_ns, longint'($realtime),
             clk_cycles);

  // reset and slice outputs
  `DUTY_GROUP(g_reset_sync, "u_reset_sync.stage", clk, {u_reset_sync.stage1, u_reset_sync.stage2})
  `DUTY_GROUP(g_slice_status, "hsw_top.slice_status", clk,
    {hsw_tb.dut.slice_status, hsw_tb.dut.slice_events, hsw_tb.dut.slice_fail})

  // APB register file
  `DUTY_LOAD(g_apb_request, "u_apb_regs.request", pclk,
    {u_apb_regs.request_addr, u_apb_regs.request_write, u_apb_regs.request_data, u_apb_regs.request_strb},
    u_apb_regs.psel & ~u_apb_regs.penable, "psel&~penable")
  `DUTY_GROUP(g_apb_ack_sync, "u_apb_regs.u_snapshot_ack_sync", pclk,
    {u_apb_regs.u_snapshot_ack_sync.stage1, u_apb_regs.u_snapshot_ack_sync.stage2})
  `DUTY_GROUP(g_apb_bist_sync, "u_apb_regs.u_bist_status_sync", pclk,
    {u_apb_regs.u_bist_status_sync.stage1, u_apb_regs.u_bist_status_sync.stage2})
  `DUTY_LOAD(g_apb_config, "u_apb_regs.config", pclk,
    {u_apb_regs.coarse_enable, u_apb_regs.fill_target, u_apb_regs.peak_min, u_apb_regs.hysteresis,
     u_apb_regs.silence},
    u_apb_regs.config_write, "config_write")
  `DUTY_LOAD(g_apb_snapshot, "u_apb_regs.snapshot_request", pclk,
    {u_apb_regs.snapshot_request, u_apb_regs.snapshot_clear},
    u_apb_regs.snapshot_start | u_apb_regs.snapshot_ack_seen, "snapshot_start|snapshot_ack_seen")
  `DUTY_GROUP(g_apb_response, "u_apb_regs.response", pclk,
    {u_apb_regs.pready, u_apb_regs.pslverr, u_apb_regs.prdata})

  // configuration transfer
  `DUTY_GROUP(g_cfg_ack_sync, "u_cfg_sync.u_ack_sync", pclk, {u_cfg_sync.u_ack_sync.stage1, u_cfg_sync.u_ack_sync.stage2})
  `DUTY_GROUP(g_cfg_alive_sync, "u_cfg_sync.u_core_alive_sync", pclk,
    {u_cfg_sync.u_core_alive_sync.stage1, u_cfg_sync.u_core_alive_sync.stage2})
  `DUTY_GROUP(g_cfg_ready_sync, "u_cfg_sync.u_core_ready_sync", pclk,
    {u_cfg_sync.u_core_ready_sync.stage1, u_cfg_sync.u_core_ready_sync.stage2})
  `DUTY_GROUP(g_cfg_pending, "u_cfg_sync.pending", pclk, {u_cfg_sync.pending, u_cfg_sync.run_pending})
  `DUTY_LOAD(g_cfg_transfer, "u_cfg_sync.transfer", pclk,
    {u_cfg_sync.transfer_slice, u_cfg_sync.transfer_addr, u_cfg_sync.transfer_data, u_cfg_sync.transfer_broadcast},
    u_cfg_sync.start, "start")
  `DUTY_LOAD(g_cfg_request, "u_cfg_sync.request", pclk, u_cfg_sync.request,
    u_cfg_sync.start | u_cfg_sync.acknowledge_seen | ~u_cfg_sync.core_alive_seen,
    "start|acknowledge_seen|~core_alive_seen")
  `DUTY_GROUP(g_cfg_request_sync, "u_cfg_sync.u_request_sync", clk,
    {u_cfg_sync.u_request_sync.stage1, u_cfg_sync.u_request_sync.stage2})
  `DUTY_GROUP(g_cfg_acknowledge, "u_cfg_sync.acknowledge", clk,
    {u_cfg_sync.acknowledge, u_cfg_sync.alive_delay, u_cfg_sync.core_configured})
  `DUTY_GROUP(g_cfg_bus, "u_cfg_sync.bus", clk,
    {u_cfg_sync.cfg_wr, u_cfg_sync.cfg_sel, u_cfg_sync.cfg_addr, u_cfg_sync.cfg_wdata})

  // counters
  `DUTY_GROUP(g_counters_sync, "u_counters.u_request_sync", clk,
    {u_counters.u_request_sync.stage1, u_counters.u_request_sync.stage2})
  `DUTY_GROUP(g_counters_handshake, "u_counters.handshake", clk,
    {u_counters.snapshot_ack, u_counters.take, u_counters.clear})
  `DUTY_LOAD(g_counters_count, "u_counters.count", clk, {u_counters.count, u_counters.count_full},
    (|u_counters.clear) | (|(u_counters.events & ~u_counters.count_full)), "|clear|(|(events&~count_full))")
  `DUTY_LOAD(g_counters_snapshot, "u_counters.snapshot", clk, {u_counters.snapshot_counts, u_counters.snapshot_status},
    |u_counters.take, "|take")

  // memory BIST
  `DUTY_GROUP(g_mbist_sync, "u_mbist.u_start_sync", clk, {u_mbist.u_start_sync.stage1, u_mbist.u_start_sync.stage2})
  `DUTY_GROUP(g_mbist_ack, "u_mbist.start_ack", clk, u_mbist.start_ack)
  `DUTY_LOAD(g_mbist_sequencer, "u_mbist.sequencer", clk,
    {u_mbist.phase, u_mbist.wait_count, u_mbist.element, u_mbist.operation, u_mbist.address, u_mbist.port,
     u_mbist.busy, u_mbist.done},
    (|u_mbist.phase) | u_mbist.start, "phase!=IDLE|start")
  `DUTY_GROUP(g_mbist_command, "u_mbist.command", clk,
    {u_mbist.bist_clear, u_mbist.bist_hold, u_mbist.bist_en, u_mbist.bist_port, u_mbist.bist_we, u_mbist.bist_re,
     u_mbist.bist_addr, u_mbist.bist_data})

  // TAP
  `DUTY_GROUP(g_tap_state, "u_tap.state", tck, u_tap.state)
  `DUTY_GROUP(g_tap_ack_sync, "u_tap.u_start_ack_sync", tck, {u_tap.u_start_ack_sync.stage1, u_tap.u_start_ack_sync.stage2})
  `DUTY_GROUP(g_tap_status_sync, "u_tap.u_status_sync", tck, {u_tap.u_status_sync.stage1, u_tap.u_status_sync.stage2})
  `DUTY_GROUP(g_tap_instruction, "u_tap.instruction", tck, {u_tap.ir_shift, u_tap.instruction})
  `DUTY_GROUP(g_tap_dr, "u_tap.dr_shift", tck, u_tap.dr_shift)
  `DUTY_GROUP(g_tap_tdo, "u_tap.tdo", tck, u_tap.tdo)
  `DUTY_LOAD(g_tap_start, "u_tap.bist_start_request", tck, u_tap.bist_start_request,
    (u_tap.start_update & ~u_tap.bist_start_request & ~u_tap.start_ack_seen) | u_tap.start_ack_seen,
    "(start_update&~bist_start_request&~start_ack_seen)|start_ack_seen")

  // clock controller, on the clocks ahead of its gates
  `DUTY_GROUP(g_occ_core_sync, "u_occ.u_core_scan_en_sync", raw_clk,
    {u_occ.u_core_scan_en_sync.stage1, u_occ.u_core_scan_en_sync.stage2})
  `DUTY_GROUP(g_occ_core_pulse, "u_occ.core_pulse", raw_clk,
    {u_occ.core_scan_en_last, u_occ.core_gate_enable, u_occ.core_pulse_second})
  `DUTY_GROUP(g_occ_apb_sync, "u_occ.u_apb_scan_en_sync", raw_pclk,
    {u_occ.u_apb_scan_en_sync.stage1, u_occ.u_apb_scan_en_sync.stage2})
  `DUTY_GROUP(g_occ_apb_pulse, "u_occ.apb_pulse", raw_pclk,
    {u_occ.apb_scan_en_last, u_occ.apb_gate_enable, u_occ.apb_pulse_second})

endmodule

`undef DUTY_GROUP
`undef DUTY_LOAD
`undef DUTY_MAX_BITS

bind hsw_slice hsw_slice_duty u_load_duty (.clk(clk));

bind hsw_top hsw_top_duty u_load_duty (
  .clk     (clk_occ[0]),
  .pclk    (pclk_occ),
  .tck     (tck),
  .raw_clk (clk),
  .raw_pclk(pclk),
  .fr_valid(fr_valid)
);
