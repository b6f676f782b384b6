// Slot timer. A phase count follows every ts_sync pulse, and a running count drives the slot read (the
// cycle before slot cycle 0) and the slot-start register (slot cycle G). Both counts agree until a
// ts_sync disagrees with the running count. The running count then finishes its slot, waits for the
// phase count's next slot cycle 0 and runs with it again, so that no slot is cut short.
module bag_slot_timer
  import bag_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ts_sync,
  input  logic        enable,
  input  logic [6:0]  schedule_length,
  input  logic [7:0]  guard_cycles,
  input  logic [11:0] window_cycles,
  output logic        slot_read,
  output logic        slot_restart,
  output logic [5:0]  next_entry,
  output logic        slot_start,
  output logic        running,
  output logic        realigning,
  output logic        mismatch
);

  logic        sync_pulse;
  logic        lengths_load;
  logic        lengths_clk;
  logic [12:0] slot_penultimate;
  logic [7:0]  start_cycle;
  logic [5:0]  entry_last;

  logic        phase_valid;
  logic [12:0] phase_cycle;
  logic        phase_end;
  logic        phase_restart;
  logic        phase_valid_next;
  logic [5:0]  next_entry_next;
  logic [12:0] phase_cycle_next;
  logic        phase_end_next;

  logic        run_active;
  logic [12:0] run_cycle;
  logic        run_end;
  logic        run_active_next;
  logic [12:0] run_cycle_next;
  logic        run_end_next;
  logic        take_phase;
  logic        agree;
  logic        mismatch_next;
  logic        realign;
  logic        realign_next;
  logic        start_next;

  // ts_sync input register
  always_ff @(posedge clk) begin
    sync_pulse <= ts_sync;
  end

  // slot lengths
  // The lengths only change while the timer is stopped, so they are recomputed in every stopped cycle,
  // reset included, and the compares below start from registers. The ends are found one cycle early
  // against the last cycle but one.
  assign lengths_load = !enable || reset;

  bag_clock_gate u_lengths_gate (
    .clk(clk),
    .enable(lengths_load),
    .test_enable(scan_en),
    .gated_clk(lengths_clk)
  );

  always_ff @(posedge lengths_clk) begin
    slot_penultimate <= 13'(guard_cycles) + 13'(window_cycles) - 13'd2;
    start_cycle <= guard_cycles - 8'd1;
    entry_last <= 6'(schedule_length - 7'd1);
  end

  // phase count
  assign phase_valid_next = enable && (phase_valid || sync_pulse);
  assign phase_restart = enable && (sync_pulse || phase_end);

  always_comb begin
    if (!phase_valid_next || sync_pulse) begin
      next_entry_next = 6'(entry_last != 6'd0);
      phase_cycle_next = '0;
      phase_end_next = 1'b0;
    end else if (phase_end) begin
      next_entry_next = (next_entry == entry_last) ? 6'd0 : next_entry + 6'd1;
      phase_cycle_next = '0;
      phase_end_next = 1'b0;
    end else begin
      next_entry_next = next_entry;
      phase_cycle_next = phase_cycle + 13'd1;
      phase_end_next = phase_cycle == slot_penultimate;
    end
  end

  // running count
  assign take_phase = phase_restart && (!run_active || run_end);

  always_comb begin
    if (take_phase) begin
      run_active_next = 1'b1;
      run_cycle_next = '0;
      run_end_next = 1'b0;
    end else if (enable && run_active && !run_end) begin
      run_active_next = 1'b1;
      run_cycle_next = run_cycle + 13'd1;
      run_end_next = run_cycle == slot_penultimate;
    end else begin
      run_active_next = 1'b0;
      run_cycle_next = '0;
      run_end_next = 1'b0;
    end
  end

  // G is at least 2 and the slot at least G + 34 cycles long, so the start never meets a slot end.
  assign start_next = enable && run_active && run_cycle == 13'(start_cycle);

  // ts_sync check
  // While the counts agree, the running count's slot ends with the phase count's, so a pulse agrees
  // exactly when the running count is in the last cycle of entry L-1.
  assign agree = !realign && run_end && next_entry == 6'd0;
  assign mismatch_next = enable && phase_valid && sync_pulse && !agree;
  assign realign_next = enable && !take_phase && (realign || mismatch_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid <= 1'b0;
      next_entry <= '0;
      phase_cycle <= '0;
      phase_end <= 1'b0;
      run_active <= 1'b0;
      run_cycle <= '0;
      run_end <= 1'b0;
      realign <= 1'b0;
      slot_start <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      phase_valid <= phase_valid_next;
      next_entry <= next_entry_next;
      phase_cycle <= phase_cycle_next;
      phase_end <= phase_end_next;
      run_active <= run_active_next;
      run_cycle <= run_cycle_next;
      run_end <= run_end_next;
      realign <= realign_next;
      slot_start <= start_next;
      mismatch <= mismatch_next;
    end
  end

  // slot read
  // The running count takes its entry from the phase count at every slot cycle 0, so the schedule is
  // read at the entry that the phase count moves to: entry 0 after a pulse, the next entry otherwise.
  assign slot_read = take_phase;
  assign slot_restart = sync_pulse;
  assign running = phase_valid;
  assign realigning = realign;

  // checks
  read_apart_from_start: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(slot_read && slot_start));

  counts_agree_unless_realigning: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (phase_valid && !realign) |-> (run_active && run_cycle == phase_cycle));

  ends_match_counts: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (phase_end == (phase_valid && phase_cycle == slot_penultimate + 13'd1))
    && (run_end == (run_active && run_cycle == slot_penultimate + 13'd1)));

endmodule
