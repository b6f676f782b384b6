// Behavioural models of the cells on the scan shift path

// SDFH: mux-D flop on the rising edge, output inverted
module cell_scan_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

// ICG: enable latched while the clock is low
// An unknown enable passes no edge. A plain model would make an edge from 0 to X, which shifts the
// flops behind a gate whose test enable is not on scan_en.
module cell_clock_gate (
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

endmodule

module cell_buffer (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule

module cell_inverter (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module cell_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic Y
);

  assign Y = VALUE;

endmodule
