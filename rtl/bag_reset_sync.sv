// Reset synchronizer: asynchronous active-low pin to an active-high reset in the clock's domain.
// No ASAP7 scan flop has an asynchronous reset, so the pin is sampled as data by two plain flops.
module bag_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
