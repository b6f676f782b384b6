// Column registers for the two ports of one column: slot announce, start and entry, and the core
// reset's third stage
module bag_slot_bcast (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            core_reset_sync,
  input  logic            announce,
  input  logic            slot_start_in,
  input  logic [1:0]      entry_valid,
  input  logic [1:0][3:0] entry_dest,
  output logic            port_core_reset,
  output logic [1:0]      slot_announce,
  output logic            slot_start,
  output logic [1:0]      slot_valid,
  output logic [1:0][3:0] slot_dest
);

  logic entry_clk;

  // core reset, stage 3
  always_ff @(posedge clk) begin
    port_core_reset <= core_reset_sync;
  end

  // announce and start
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_announce <= '0;
      slot_start <= 1'b0;
    end else begin
      slot_announce <= {2{announce}} & entry_valid;
      slot_start <= slot_start_in;
    end
  end

  // entry, held for the slot
  bag_clock_gate u_clock_gate (
    .clk(clk),
    .enable(announce || reset),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_dest <= '0;
    end else begin
      slot_valid <= entry_valid;
      slot_dest <= entry_dest;
    end
  end

endmodule
