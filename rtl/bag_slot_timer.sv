// Slot timer. A phase count follows every ts_sync pulse, and a running count drives the announce
// register (slot cycle 0) and the slot-start register (slot cycle G). Both counts agree until a
// ts_sync disagrees with the running count. The running count then finishes its slot, waits for the
// phase count's next slot cycle 0 and runs with it again, so that no slot is cut short.
module bag_slot_timer
  import bag_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ts_sync,
  input  logic        enable,
  input  logic [6:0]  schedule_length,
  input  logic [7:0]  guard_cycles,
  input  logic [11:0] window_cycles,
  output logic        announce,
  output logic [5:0]  entry,
  output logic        slot_start,
  output logic        running,
  output logic        realigning,
  output logic        mismatch
);

  logic        sync_pulse;
  logic [12:0] slot_last;
  logic [5:0]  entry_last;

  logic        phase_valid;
  logic [5:0]  phase_entry;
  logic [12:0] phase_cycle;
  logic        phase_end;
  logic        phase_restart;
  logic        phase_valid_next;
  logic [5:0]  phase_entry_next;
  logic [12:0] phase_cycle_next;

  logic        run_active;
  logic [12:0] run_cycle;
  logic        run_end;
  logic        run_active_next;
  logic [12:0] run_cycle_next;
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

  // lengths, static while the timer is enabled
  assign slot_last = 13'(guard_cycles) + 13'(window_cycles) - 13'd1;
  assign entry_last = 6'(schedule_length - 7'd1);

  // phase count
  assign phase_end = phase_cycle == slot_last;
  assign phase_valid_next = enable && (phase_valid || sync_pulse);
  assign phase_restart = enable && (sync_pulse || (phase_valid && phase_end));

  always_comb begin
    if (!phase_valid_next || sync_pulse) begin
      phase_entry_next = '0;
      phase_cycle_next = '0;
    end else if (phase_end) begin
      phase_entry_next = (phase_entry == entry_last) ? 6'd0 : phase_entry + 6'd1;
      phase_cycle_next = '0;
    end else begin
      phase_entry_next = phase_entry;
      phase_cycle_next = phase_cycle + 13'd1;
    end
  end

  // running count
  assign run_end = run_active && run_cycle == slot_last;
  assign take_phase = phase_restart && (!run_active || run_end);

  always_comb begin
    if (take_phase) begin
      run_active_next = 1'b1;
      run_cycle_next = '0;
    end else if (enable && run_active && !run_end) begin
      run_active_next = 1'b1;
      run_cycle_next = run_cycle + 13'd1;
    end else begin
      run_active_next = 1'b0;
      run_cycle_next = '0;
    end
  end

  assign start_next = run_active_next && run_cycle_next == 13'(guard_cycles);

  // ts_sync check
  // While the counts agree, the running count's slot ends with the phase count's, so a pulse agrees
  // exactly when the running count is in the last cycle of entry L-1.
  assign agree = !realign && run_end && phase_entry == entry_last;
  assign mismatch_next = enable && phase_valid && sync_pulse && !agree;
  assign realign_next = enable && !take_phase && (realign || mismatch_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid <= 1'b0;
      phase_entry <= '0;
      phase_cycle <= '0;
      run_active <= 1'b0;
      run_cycle <= '0;
      realign <= 1'b0;
      announce <= 1'b0;
      slot_start <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      phase_valid <= phase_valid_next;
      phase_entry <= phase_entry_next;
      phase_cycle <= phase_cycle_next;
      run_active <= run_active_next;
      run_cycle <= run_cycle_next;
      realign <= realign_next;
      announce <= take_phase;
      slot_start <= start_next;
      mismatch <= mismatch_next;
    end
  end

  // the running count takes its entry from the phase count at every slot cycle 0
  assign entry = phase_entry;
  assign running = phase_valid;
  assign realigning = realign;

  // checks
  announce_apart_from_start: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(announce && slot_start));

  counts_agree_unless_realigning: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (phase_valid && !realign) |-> (run_active && run_cycle == phase_cycle));

endmodule
