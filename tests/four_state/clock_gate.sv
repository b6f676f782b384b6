// Clock gate model for the four-state check
// An unknown enable passes no edge. The plain model turns it into an edge from 0 to X, which loads
// the register behind the gate, so a register that only the reset term of its enable can clear would
// look cleared here although on silicon it may keep its power-up value.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & (enable_latch === 1'b1);

  // the testbench holds this off until both resets have acted
  assert property (@(posedge CLK) !$isunknown(enable_latch))
    else $error("clock gate enable unknown");

endmodule
