// Column registers for the two ports of one column: slot announce, start and entry, and the core
// reset's third stage with a fourth for the column's own logic
module bag_slot_bcast (
  input  logic            clk,
  input  logic            core_reset_sync,
  input  logic [1:0]      announce,
  input  logic            slot_start_in,
  input  logic [1:0]      entry_valid,
  input  logic [1:0][3:0] entry_dest,
  output logic            port_core_reset,
  output logic            column_reset,
  output logic [1:0]      slot_announce,
  output logic            slot_start,
  output logic [1:0]      slot_valid,
  output logic [1:0][3:0] slot_dest
);

  // core reset, stages 3 and 4
  always_ff @(posedge clk) begin
    port_core_reset <= core_reset_sync;
    column_reset <= port_core_reset;
  end

  // slot signals
  // Every input comes from a register at the spine's west end, and each is taken here unchanged.
  always_ff @(posedge clk) begin
    if (column_reset) begin
      slot_announce <= '0;
      slot_start <= 1'b0;
      slot_valid <= '0;
      slot_dest <= '0;
    end else begin
      slot_announce <= announce;
      slot_start <= slot_start_in;
      slot_valid <= entry_valid;
      slot_dest <= entry_dest;
    end
  end

endmodule
